// cuscus-teq top level

module cuscus_teq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  // Each reset also enters the other domain through a reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [255:0] s_tone_tdata,
  input  logic [7:0]   s_tone_tuser,
  input  logic         s_tone_tvalid,
  output logic         s_tone_tready,
  input  logic         s_tone_tlast,

  input  logic [255:0] s_gram_tdata,
  input  logic [7:0]   s_gram_tuser,
  input  logic         s_gram_tvalid,
  output logic         s_gram_tready,
  input  logic         s_gram_tlast,

  input  logic [127:0] s_llr_tdata,
  input  logic [7:0]   s_llr_tuser,
  input  logic         s_llr_tvalid,
  output logic         s_llr_tready,
  input  logic         s_llr_tlast,

  output logic [127:0] m_llr_tdata,
  output logic [7:0]   m_llr_tuser,
  output logic         m_llr_tvalid,
  input  logic         m_llr_tready,
  output logic         m_llr_tlast,

  input  logic         ahb_hsel,
  // Accesses are words and SEQ is taken as NONSEQ, so the byte address, the
  // size and HTRANS[0] are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The top's own chains are stitched in by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [171:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [171:0] scan_out
);

  /* verilator lint_off SYNCASYNCNET */
  logic          core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  logic          push;
  logic [48:0]   push_data;
  logic [2:0]    queue_count;
  logic          queue_full;
  logic          core_ready;
  logic          queue_valid;
  logic          queue_ready;
  logic [48:0]   queue_data;
  logic [15:0]   done_gray;
  logic [2:0]    tlast_error;
  logic [2:0]    tag_drop;

  logic          buffer_llr_valid;
  logic          buffer_llr_ready;
  logic [127:0]  buffer_llr_data;
  logic [7:0]    buffer_llr_tag;
  logic          buffer_llr_last;

  logic          ingest_desc_valid;
  logic          ingest_desc_ready;
  logic          sched_desc_valid;
  logic          sched_desc_ready;
  logic [48:0]   desc;
  logic          alloc_done;
  logic          tone_tlast_error;
  logic          gram_tlast_error;
  logic          llr_tlast_error;
  logic          tone_tag_drop;
  logic          gram_tag_drop;
  logic          llr_tag_drop;

  logic [27:0]   loaded_count;
  logic [27:0]   done_count;
  logic [3:0]    load_valid;
  logic          load_kind;
  logic [5:0]    load_slot;
  logic [1:0]    load_word;
  logic [255:0]  load_data;
  logic [3:0]    mean_valid;
  logic          mean_kind;
  logic          mean_set;
  logic [5:0]    mean_slot;
  logic [223:0]  mean_data;
  logic [3:0]    eq_valid;
  logic [1535:0] eq_data;

  logic [3:0]    part_rst_n;
  logic [3:0]    part_load_valid;
  logic          part_load_kind [4];
  logic [5:0]    part_load_slot [4];
  logic [1:0]    part_load_word [4];
  logic [255:0]  part_load_data [4];
  logic [3:0]    part_mean_valid;
  logic          part_mean_kind [4];
  logic          part_mean_set [4];
  logic [5:0]    part_mean_slot [4];
  logic [223:0]  part_mean_data [4];
  logic [3:0]    part_eq_valid;
  logic [383:0]  part_eq_data [4];

  logic          softmap_start;
  logic [7:0]    softmap_size;
  logic [15:0]   softmap_mods;
  logic [7:0]    softmap_base;
  logic [7:0]    softmap_tag;
  logic          softmap_busy;
  logic          softmap_done;
  logic [95:0]   softmap_v;
  logic [95:0]   softmap_w;
  logic          softmap_ce;
  logic          softmap_we;
  logic [7:0]    softmap_addr;
  logic [255:0]  softmap_wdata;
  logic          softmap_gnt;

  logic          transform_start;
  logic          transform_inverse;
  logic [7:0]    transform_size;
  logic [7:0]    transform_base;
  logic          transform_busy;
  logic          transform_done;
  logic          transform_in_b;
  logic          transform_a_ce;
  logic          transform_a_we;
  logic [7:0]    transform_a_addr;
  logic [255:0]  transform_a_wdata;
  logic          transform_a_gnt;
  logic [255:0]  transform_a_rdata;
  logic          transform_b_ce;
  logic          transform_b_we;
  logic [7:0]    transform_b_addr;
  logic [255:0]  transform_b_wdata;
  logic          transform_b_gnt;
  logic [255:0]  transform_b_rdata;

  logic          dist_start;
  logic [7:0]    dist_size;
  logic [7:0]    dist_base;
  logic [1:0]    dist_bank;
  logic          dist_prior;
  logic [15:0]   dist_noise_var;
  logic [95:0]   dist_v;
  logic [95:0]   dist_w;
  logic          dist_busy;
  logic          dist_done;
  logic          dist_ce;
  logic [1:0]    dist_sel;
  logic [7:0]    dist_addr;
  logic          dist_gnt;
  logic [255:0]  dist_rdata;

  logic          collect_start;
  logic [7:0]    collect_size;
  logic [7:0]    collect_base;
  logic [1:0]    collect_bank;
  logic          collect_busy;
  logic          collect_done;
  logic [191:0]  collect_dsum;
  logic          collect_ce;
  logic [1:0]    collect_sel;
  logic [7:0]    collect_addr;
  logic [255:0]  collect_wdata;
  logic          collect_gnt;

  logic          demap_start;
  logic [7:0]    demap_size;
  logic [15:0]   demap_mods;
  logic [7:0]    demap_base;
  logic [191:0]  demap_dsum;
  logic [7:0]    demap_tag;
  logic          demap_busy;
  logic          demap_done;
  logic          demap_ce;
  logic          demap_we;
  logic [7:0]    demap_addr;
  logic          demap_gnt;
  logic [255:0]  demap_rdata;

  logic [3:0]    owner_transform_a;
  logic [3:0]    owner_transform_b;
  logic [3:0]    owner_softmap;
  logic [3:0]    owner_demap;
  logic [3:0]    owner_home;

  logic [3:0]    bank_ce;
  logic [3:0]    bank_we;
  logic [31:0]   bank_addr;
  logic [1023:0] bank_wdata;
  logic [1023:0] bank_rdata;

  // Core reset
  teq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  // Port reset copies, one for each stream port
  logic tone_port_rst_n;
  logic gram_port_rst_n;
  logic llr_port_rst_n;

  // Give each TREADY flop a clear of its own near its port, since the ports sit on three edges of the top.
  // The third stage releases it one edge after the core reset, so that no beat enters a buffer in reset.
  teq_reset_sync #(.STAGES(3)) u_tone_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (tone_port_rst_n)
  );

  teq_reset_sync #(.STAGES(3)) u_gram_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (gram_port_rst_n)
  );

  teq_reset_sync #(.STAGES(3)) u_llr_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (llr_port_rst_n)
  );

  // Fabric registers and descriptor queue
  teq_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:2]),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .push          (push),
    .push_data     (push_data),
    .queue_count   (queue_count),
    .queue_full    (queue_full),
    .core_ready    (core_ready),
    .tlast_error   (tlast_error),
    .tag_drop      (tag_drop),
    .done_gray     (done_gray)
  );

  assign tlast_error = {llr_tlast_error, gram_tlast_error, tone_tlast_error};
  assign tag_drop    = {llr_tag_drop, gram_tag_drop, tone_tag_drop};

  teq_desc_fifo u_desc_fifo (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .push       (push),
    .push_data  (push_data),
    .count      (queue_count),
    .full       (queue_full),
    .core_ready (core_ready),
    .pop_valid  (queue_valid),
    .pop_ready  (queue_ready),
    .pop_data   (queue_data)
  );

  teq_desc_dispatch u_desc_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .queue_valid       (queue_valid),
    .queue_ready       (queue_ready),
    .queue_data        (queue_data),
    .ingest_desc_valid (ingest_desc_valid),
    .ingest_desc_ready (ingest_desc_ready),
    .sched_desc_valid  (sched_desc_valid),
    .sched_desc_ready  (sched_desc_ready),
    .desc              (desc),
    .alloc_done        (alloc_done),
    .done_gray         (done_gray)
  );

  // Ingest
  teq_ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tone_port_rst_n  (tone_port_rst_n),
    .gram_port_rst_n  (gram_port_rst_n),
    .s_tone_tdata     (s_tone_tdata),
    .s_tone_tuser     (s_tone_tuser),
    .s_tone_tvalid    (s_tone_tvalid),
    .s_tone_tready    (s_tone_tready),
    .s_tone_tlast     (s_tone_tlast),
    .s_gram_tdata     (s_gram_tdata),
    .s_gram_tuser     (s_gram_tuser),
    .s_gram_tvalid    (s_gram_tvalid),
    .s_gram_tready    (s_gram_tready),
    .s_gram_tlast     (s_gram_tlast),
    .desc_valid       (ingest_desc_valid),
    .desc_ready       (ingest_desc_ready),
    .desc_size        (desc[7:0]),
    .desc_tag         (desc[48:41]),
    .done_count       (done_count),
    .loaded_count     (loaded_count),
    .load_valid       (load_valid),
    .load_kind        (load_kind),
    .load_slot        (load_slot),
    .load_word        (load_word),
    .load_data        (load_data),
    .tone_tlast_error (tone_tlast_error),
    .gram_tlast_error (gram_tlast_error),
    .tone_tag_drop    (tone_tag_drop),
    .gram_tag_drop    (gram_tag_drop)
  );

  // Scheduler and bank switch
  teq_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sched_desc_valid  (sched_desc_valid),
    .sched_desc_ready  (sched_desc_ready),
    .desc              (desc),
    .softmap_start     (softmap_start),
    .softmap_size      (softmap_size),
    .softmap_mods      (softmap_mods),
    .softmap_tag       (softmap_tag),
    .softmap_base      (softmap_base),
    .softmap_busy      (softmap_busy),
    .softmap_done      (softmap_done),
    .softmap_v         (softmap_v),
    .softmap_w         (softmap_w),
    .transform_start   (transform_start),
    .transform_inverse (transform_inverse),
    .transform_size    (transform_size),
    .transform_base    (transform_base),
    .transform_busy    (transform_busy),
    .transform_done    (transform_done),
    .transform_in_b    (transform_in_b),
    .dist_start        (dist_start),
    .dist_size         (dist_size),
    .dist_base         (dist_base),
    .dist_bank         (dist_bank),
    .dist_prior        (dist_prior),
    .dist_noise_var    (dist_noise_var),
    .dist_v            (dist_v),
    .dist_w            (dist_w),
    .dist_busy         (dist_busy),
    .dist_done         (dist_done),
    .collect_start     (collect_start),
    .collect_size      (collect_size),
    .collect_base      (collect_base),
    .collect_bank      (collect_bank),
    .collect_busy      (collect_busy),
    .collect_done      (collect_done),
    .collect_dsum      (collect_dsum),
    .demap_start       (demap_start),
    .demap_size        (demap_size),
    .demap_mods        (demap_mods),
    .demap_base        (demap_base),
    .demap_dsum        (demap_dsum),
    .demap_tag         (demap_tag),
    .demap_busy        (demap_busy),
    .demap_done        (demap_done),
    .owner_transform_a (owner_transform_a),
    .owner_transform_b (owner_transform_b),
    .owner_softmap     (owner_softmap),
    .owner_demap       (owner_demap),
    .owner_home        (owner_home),
    .alloc_done        (alloc_done)
  );

  teq_bank_switch u_bank_switch (
    .owner_transform_a (owner_transform_a),
    .owner_transform_b (owner_transform_b),
    .owner_softmap     (owner_softmap),
    .owner_demap       (owner_demap),
    .owner_home        (owner_home),
    .transform_a_ce    (transform_a_ce),
    .transform_a_we    (transform_a_we),
    .transform_a_addr  (transform_a_addr),
    .transform_a_wdata (transform_a_wdata),
    .transform_a_gnt   (transform_a_gnt),
    .transform_a_rdata (transform_a_rdata),
    .transform_b_ce    (transform_b_ce),
    .transform_b_we    (transform_b_we),
    .transform_b_addr  (transform_b_addr),
    .transform_b_wdata (transform_b_wdata),
    .transform_b_gnt   (transform_b_gnt),
    .transform_b_rdata (transform_b_rdata),
    .softmap_ce        (softmap_ce),
    .softmap_we        (softmap_we),
    .softmap_addr      (softmap_addr),
    .softmap_wdata     (softmap_wdata),
    .softmap_gnt       (softmap_gnt),
    // The mapper only writes its bank
    /* verilator lint_off PINCONNECTEMPTY */
    .softmap_rdata     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .demap_ce          (demap_ce),
    .demap_we          (demap_we),
    .demap_addr        (demap_addr),
    .demap_wdata       (256'd0),
    .demap_gnt         (demap_gnt),
    .demap_rdata       (demap_rdata),
    .dist_ce           (dist_ce),
    .dist_bank         (dist_sel),
    .dist_addr         (dist_addr),
    .dist_gnt          (dist_gnt),
    .dist_rdata        (dist_rdata),
    .collect_ce        (collect_ce),
    .collect_bank      (collect_sel),
    .collect_addr      (collect_addr),
    .collect_wdata     (collect_wdata),
    .collect_gnt       (collect_gnt),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_rdata        (bank_rdata)
  );

  // Buffer the a priori LLR stream at the port
  teq_ingest_buffer #(.WIDTH(137)) u_llr_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (llr_port_rst_n),
    .in_valid   (s_llr_tvalid),
    .in_ready   (s_llr_tready),
    .in_data    ({s_llr_tuser, s_llr_tlast, s_llr_tdata}),
    .out_valid  (buffer_llr_valid),
    .out_ready  (buffer_llr_ready),
    .out_data   ({buffer_llr_tag, buffer_llr_last, buffer_llr_data})
  );

  // Soft mapper
  teq_softmap u_softmap (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (softmap_start),
    .size            (softmap_size),
    .mods            (softmap_mods),
    .base            (softmap_base),
    .tag             (softmap_tag),
    .busy            (softmap_busy),
    .done            (softmap_done),
    .v               (softmap_v),
    .w               (softmap_w),
    .s_llr_tdata     (buffer_llr_data),
    .s_llr_tuser     (buffer_llr_tag),
    .s_llr_tvalid    (buffer_llr_valid),
    .s_llr_tready    (buffer_llr_ready),
    .s_llr_tlast     (buffer_llr_last),
    .llr_tlast_error (llr_tlast_error),
    .llr_tag_drop    (llr_tag_drop),
    .bank_ce         (softmap_ce),
    .bank_we         (softmap_we),
    .bank_addr       (softmap_addr),
    .bank_wdata      (softmap_wdata),
    .bank_gnt        (softmap_gnt)
  );

  // Transform
  teq_transform u_transform (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .start   (transform_start),
    .inverse (transform_inverse),
    .size    (transform_size),
    .base    (transform_base),
    .busy    (transform_busy),
    .done    (transform_done),
    .in_b    (transform_in_b),
    .a_ce    (transform_a_ce),
    .a_we    (transform_a_we),
    .a_addr  (transform_a_addr),
    .a_wdata (transform_a_wdata),
    .a_gnt   (transform_a_gnt),
    .a_rdata (transform_a_rdata),
    .b_ce    (transform_b_ce),
    .b_we    (transform_b_we),
    .b_addr  (transform_b_addr),
    .b_wdata (transform_b_wdata),
    .b_gnt   (transform_b_gnt),
    .b_rdata (transform_b_rdata)
  );

  // Mean distributor
  teq_mean_dist u_mean_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (dist_start),
    .size         (dist_size),
    .base         (dist_base),
    .bank         (dist_bank),
    .prior        (dist_prior),
    .noise_var    (dist_noise_var),
    .v            (dist_v),
    .w            (dist_w),
    .busy         (dist_busy),
    .done         (dist_done),
    .loaded_count (loaded_count),
    .done_count   (done_count),
    .bank_ce      (dist_ce),
    .bank_sel     (dist_sel),
    .bank_addr    (dist_addr),
    .bank_gnt     (dist_gnt),
    .bank_rdata   (dist_rdata),
    .mean_valid   (mean_valid),
    .mean_kind    (mean_kind),
    .mean_set     (mean_set),
    .mean_slot    (mean_slot),
    .mean_data    (mean_data)
  );

  // Result collector
  teq_collect u_collect (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (collect_start),
    .size       (collect_size),
    .base       (collect_base),
    .bank       (collect_bank),
    .busy       (collect_busy),
    .done       (collect_done),
    .dsum       (collect_dsum),
    .eq_valid   (eq_valid),
    .eq_data    (eq_data),
    .done_count (done_count),
    .bank_ce    (collect_ce),
    .bank_sel   (collect_sel),
    .bank_addr  (collect_addr),
    .bank_wdata (collect_wdata),
    .bank_gnt   (collect_gnt)
  );

  // Demapper
  teq_demap u_demap (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (demap_start),
    .size         (demap_size),
    .mods         (demap_mods),
    .base         (demap_base),
    .dsum         (demap_dsum),
    .busy         (demap_busy),
    .done         (demap_done),
    .bank_ce      (demap_ce),
    .bank_we      (demap_we),
    .bank_addr    (demap_addr),
    .bank_gnt     (demap_gnt),
    .bank_rdata   (demap_rdata),
    .m_llr_tdata  (m_llr_tdata),
    .m_llr_tvalid (m_llr_tvalid),
    .m_llr_tready (m_llr_tready),
    .m_llr_tlast  (m_llr_tlast)
  );

  // Hold the pass's tag for its m_llr_ beats. The demapper takes a job only
  // after the last beat of the previous one has left.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      m_llr_tuser <= 8'd0;
    end else if (demap_start) begin
      m_llr_tuser <= demap_tag;
    end
  end

  // Transform banks
  teq_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[255:0]),
    .rdata (bank_rdata[255:0])
  );

  teq_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[511:256]),
    .rdata (bank_rdata[511:256])
  );

  teq_bank u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[767:512]),
    .rdata (bank_rdata[767:512])
  );

  teq_bank u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[1023:768]),
    .rdata (bank_rdata[1023:768])
  );

  // Spine registers, one stage each way at every partition port
  teq_spine_reg u_spine0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .partition_rst_n (part_rst_n[0]),
    .load_valid_in   (load_valid[0]),
    .load_kind_in    (load_kind),
    .load_slot_in    (load_slot),
    .load_word_in    (load_word),
    .load_data_in    (load_data),
    .load_valid      (part_load_valid[0]),
    .load_kind       (part_load_kind[0]),
    .load_slot       (part_load_slot[0]),
    .load_word       (part_load_word[0]),
    .load_data       (part_load_data[0]),
    .mean_valid_in   (mean_valid[0]),
    .mean_kind_in    (mean_kind),
    .mean_set_in     (mean_set),
    .mean_slot_in    (mean_slot),
    .mean_data_in    (mean_data),
    .mean_valid      (part_mean_valid[0]),
    .mean_kind       (part_mean_kind[0]),
    .mean_set        (part_mean_set[0]),
    .mean_slot       (part_mean_slot[0]),
    .mean_data       (part_mean_data[0]),
    .eq_valid_in     (part_eq_valid[0]),
    .eq_data_in      (part_eq_data[0]),
    .eq_valid        (eq_valid[0]),
    .eq_data         (eq_data[383:0])
  );

  teq_spine_reg u_spine1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .partition_rst_n (part_rst_n[1]),
    .load_valid_in   (load_valid[1]),
    .load_kind_in    (load_kind),
    .load_slot_in    (load_slot),
    .load_word_in    (load_word),
    .load_data_in    (load_data),
    .load_valid      (part_load_valid[1]),
    .load_kind       (part_load_kind[1]),
    .load_slot       (part_load_slot[1]),
    .load_word       (part_load_word[1]),
    .load_data       (part_load_data[1]),
    .mean_valid_in   (mean_valid[1]),
    .mean_kind_in    (mean_kind),
    .mean_set_in     (mean_set),
    .mean_slot_in    (mean_slot),
    .mean_data_in    (mean_data),
    .mean_valid      (part_mean_valid[1]),
    .mean_kind       (part_mean_kind[1]),
    .mean_set        (part_mean_set[1]),
    .mean_slot       (part_mean_slot[1]),
    .mean_data       (part_mean_data[1]),
    .eq_valid_in     (part_eq_valid[1]),
    .eq_data_in      (part_eq_data[1]),
    .eq_valid        (eq_valid[1]),
    .eq_data         (eq_data[767:384])
  );

  teq_spine_reg u_spine2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .partition_rst_n (part_rst_n[2]),
    .load_valid_in   (load_valid[2]),
    .load_kind_in    (load_kind),
    .load_slot_in    (load_slot),
    .load_word_in    (load_word),
    .load_data_in    (load_data),
    .load_valid      (part_load_valid[2]),
    .load_kind       (part_load_kind[2]),
    .load_slot       (part_load_slot[2]),
    .load_word       (part_load_word[2]),
    .load_data       (part_load_data[2]),
    .mean_valid_in   (mean_valid[2]),
    .mean_kind_in    (mean_kind),
    .mean_set_in     (mean_set),
    .mean_slot_in    (mean_slot),
    .mean_data_in    (mean_data),
    .mean_valid      (part_mean_valid[2]),
    .mean_kind       (part_mean_kind[2]),
    .mean_set        (part_mean_set[2]),
    .mean_slot       (part_mean_slot[2]),
    .mean_data       (part_mean_data[2]),
    .eq_valid_in     (part_eq_valid[2]),
    .eq_data_in      (part_eq_data[2]),
    .eq_valid        (eq_valid[2]),
    .eq_data         (eq_data[1151:768])
  );

  teq_spine_reg u_spine3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .partition_rst_n (part_rst_n[3]),
    .load_valid_in   (load_valid[3]),
    .load_kind_in    (load_kind),
    .load_slot_in    (load_slot),
    .load_word_in    (load_word),
    .load_data_in    (load_data),
    .load_valid      (part_load_valid[3]),
    .load_kind       (part_load_kind[3]),
    .load_slot       (part_load_slot[3]),
    .load_word       (part_load_word[3]),
    .load_data       (part_load_data[3]),
    .mean_valid_in   (mean_valid[3]),
    .mean_kind_in    (mean_kind),
    .mean_set_in     (mean_set),
    .mean_slot_in    (mean_slot),
    .mean_data_in    (mean_data),
    .mean_valid      (part_mean_valid[3]),
    .mean_kind       (part_mean_kind[3]),
    .mean_set        (part_mean_set[3]),
    .mean_slot       (part_mean_slot[3]),
    .mean_data       (part_mean_data[3]),
    .eq_valid_in     (part_eq_valid[3]),
    .eq_data_in      (part_eq_data[3]),
    .eq_valid        (eq_valid[3]),
    .eq_data         (eq_data[1535:1152])
  );

  // Partitions NW, NE, SW and SE. The collector takes results in order, so
  // eq_slot is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  teq_partition u_partition0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .load_valid (part_load_valid[0]),
    .load_kind  (part_load_kind[0]),
    .load_slot  (part_load_slot[0]),
    .load_word  (part_load_word[0]),
    .load_data  (part_load_data[0]),
    .mean_valid (part_mean_valid[0]),
    .mean_kind  (part_mean_kind[0]),
    .mean_set   (part_mean_set[0]),
    .mean_slot  (part_mean_slot[0]),
    .mean_data  (part_mean_data[0]),
    .eq_valid   (part_eq_valid[0]),
    .eq_slot    (),
    .eq_data    (part_eq_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:0]),
    .scan_out   (scan_out[31:0])
  );

  teq_partition u_partition1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .load_valid (part_load_valid[1]),
    .load_kind  (part_load_kind[1]),
    .load_slot  (part_load_slot[1]),
    .load_word  (part_load_word[1]),
    .load_data  (part_load_data[1]),
    .mean_valid (part_mean_valid[1]),
    .mean_kind  (part_mean_kind[1]),
    .mean_set   (part_mean_set[1]),
    .mean_slot  (part_mean_slot[1]),
    .mean_data  (part_mean_data[1]),
    .eq_valid   (part_eq_valid[1]),
    .eq_slot    (),
    .eq_data    (part_eq_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:32]),
    .scan_out   (scan_out[63:32])
  );

  teq_partition u_partition2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .load_valid (part_load_valid[2]),
    .load_kind  (part_load_kind[2]),
    .load_slot  (part_load_slot[2]),
    .load_word  (part_load_word[2]),
    .load_data  (part_load_data[2]),
    .mean_valid (part_mean_valid[2]),
    .mean_kind  (part_mean_kind[2]),
    .mean_set   (part_mean_set[2]),
    .mean_slot  (part_mean_slot[2]),
    .mean_data  (part_mean_data[2]),
    .eq_valid   (part_eq_valid[2]),
    .eq_slot    (),
    .eq_data    (part_eq_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[95:64]),
    .scan_out   (scan_out[95:64])
  );

  teq_partition u_partition3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .load_valid (part_load_valid[3]),
    .load_kind  (part_load_kind[3]),
    .load_slot  (part_load_slot[3]),
    .load_word  (part_load_word[3]),
    .load_data  (part_load_data[3]),
    .mean_valid (part_mean_valid[3]),
    .mean_kind  (part_mean_kind[3]),
    .mean_set   (part_mean_set[3]),
    .mean_slot  (part_mean_slot[3]),
    .mean_data  (part_mean_data[3]),
    .eq_valid   (part_eq_valid[3]),
    .eq_slot    (),
    .eq_data    (part_eq_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[127:96]),
    .scan_out   (scan_out[127:96])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Tie the top's own chains until the flow stitches them
  assign scan_out[171:128] = '0;

endmodule
