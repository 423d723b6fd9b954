// Bank switch

module teq_bank_switch (
  input  logic [3:0]    owner_transform_a,
  input  logic [3:0]    owner_transform_b,
  input  logic [3:0]    owner_softmap,
  input  logic [3:0]    owner_demap,
  input  logic [3:0]    owner_home,

  input  logic          transform_a_ce,
  input  logic          transform_a_we,
  input  logic [7:0]    transform_a_addr,
  input  logic [255:0]  transform_a_wdata,
  output logic          transform_a_gnt,
  output logic [255:0]  transform_a_rdata,

  input  logic          transform_b_ce,
  input  logic          transform_b_we,
  input  logic [7:0]    transform_b_addr,
  input  logic [255:0]  transform_b_wdata,
  output logic          transform_b_gnt,
  output logic [255:0]  transform_b_rdata,

  input  logic          softmap_ce,
  input  logic          softmap_we,
  input  logic [7:0]    softmap_addr,
  input  logic [255:0]  softmap_wdata,
  output logic          softmap_gnt,
  output logic [255:0]  softmap_rdata,

  input  logic          demap_ce,
  input  logic          demap_we,
  input  logic [7:0]    demap_addr,
  input  logic [255:0]  demap_wdata,
  output logic          demap_gnt,
  output logic [255:0]  demap_rdata,

  input  logic          dist_ce,
  input  logic [1:0]    dist_bank,
  input  logic [7:0]    dist_addr,
  output logic          dist_gnt,
  output logic [255:0]  dist_rdata,

  input  logic          collect_ce,
  input  logic [1:0]    collect_bank,
  input  logic [7:0]    collect_addr,
  input  logic [255:0]  collect_wdata,
  output logic          collect_gnt,

  output logic [3:0]    bank_ce,
  output logic [3:0]    bank_we,
  output logic [31:0]   bank_addr,
  output logic [1023:0] bank_wdata,
  input  logic [1023:0] bank_rdata
);

  logic [3:0] collect_hit;
  logic [3:0] dist_hit;

  // Route each bank to its owner
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      collect_hit[b] = owner_home[b] && collect_ce && (collect_bank == 2'(b));
      dist_hit[b] = owner_home[b] && dist_ce && (dist_bank == 2'(b)) && !collect_hit[b];

      bank_ce[b] = (owner_transform_a[b] && transform_a_ce)
                || (owner_transform_b[b] && transform_b_ce)
                || (owner_softmap[b] && softmap_ce)
                || (owner_demap[b] && demap_ce)
                || collect_hit[b]
                || dist_hit[b];

      bank_we[b] = (owner_transform_a[b] && transform_a_we)
                || (owner_transform_b[b] && transform_b_we)
                || (owner_softmap[b] && softmap_we)
                || (owner_demap[b] && demap_we)
                || collect_hit[b];

      bank_addr[8*b +: 8] = ({8{owner_transform_a[b]}} & transform_a_addr)
                          | ({8{owner_transform_b[b]}} & transform_b_addr)
                          | ({8{owner_softmap[b]}} & softmap_addr)
                          | ({8{owner_demap[b]}} & demap_addr)
                          | ({8{collect_hit[b]}} & collect_addr)
                          | ({8{dist_hit[b]}} & dist_addr);

      bank_wdata[256*b +: 256] = ({256{owner_transform_a[b]}} & transform_a_wdata)
                               | ({256{owner_transform_b[b]}} & transform_b_wdata)
                               | ({256{owner_softmap[b]}} & softmap_wdata)
                               | ({256{owner_demap[b]}} & demap_wdata)
                               | ({256{owner_home[b]}} & collect_wdata);
    end
  end

  // Return read data from the owned bank
  always_comb begin
    transform_a_rdata = '0;
    transform_b_rdata = '0;
    softmap_rdata = '0;
    demap_rdata = '0;
    for (int b = 0; b < 4; b++) begin
      transform_a_rdata = transform_a_rdata | ({256{owner_transform_a[b]}} & bank_rdata[256*b +: 256]);
      transform_b_rdata = transform_b_rdata | ({256{owner_transform_b[b]}} & bank_rdata[256*b +: 256]);
      softmap_rdata = softmap_rdata | ({256{owner_softmap[b]}} & bank_rdata[256*b +: 256]);
      demap_rdata = demap_rdata | ({256{owner_demap[b]}} & bank_rdata[256*b +: 256]);
    end
  end

  assign dist_rdata = bank_rdata[256*dist_bank +: 256];

  // Grant the collector first on a shared bank
  assign transform_a_gnt = |owner_transform_a;
  assign transform_b_gnt = |owner_transform_b;
  assign softmap_gnt = |owner_softmap;
  assign demap_gnt = |owner_demap;
  assign collect_gnt = owner_home[collect_bank];
  assign dist_gnt = |dist_hit;

endmodule
