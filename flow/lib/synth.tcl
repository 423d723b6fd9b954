# Synthesis

yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
puts "synth: $design into $out_dir"

# Read cells and macros as black boxes
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Read the RTL of this level
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)
hierarchy -check -top $design

# Flatten inside the level
synth -top $design -flatten -booth -run :fine
opt -purge
synth -top $design -run fine:check
renames -wire

# Read the removed cells
set dont_use {}
set handle [open $::env(DONT_USE) r]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    lappend dont_use -dont_use [lindex [split $line "\t"] 0]
  }
}
close $handle

# Keep flops off DFFHQx4, which has no scan twin, so that every flop can become an SDFH
lappend dont_use -dont_use DFFHQx4_ASAP7_75t_*

# Map flops
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt

# Map logic to the approved list
set liberty_args {}
foreach lib $::env(LOGIC_LIBS) {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $::env(PERIOD_PS) {*}$liberty_args {*}$dont_use
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER)
opt_clean -purge
check -assert
select -assert-none t:$*

# Write the netlist and the cell counts
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Drop the parameters of black-box instances, which the timer's netlist reader does not take
if {[llength $blackboxes]} {
  set handle [open $out_dir/synth.v r]
  set text [read $handle]
  close $handle
  foreach module $blackboxes {
    regsub -all "(\n  $module) #\\(\n.*?\n  \\) " $text {\1 } text
  }
  set handle [open $out_dir/synth.v w]
  puts -nonewline $handle $text
  close $handle
}
set stat_args {}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
puts "synth: wrote $out_dir/synth.v"
