source flow/top/corners.tcl
read_db $::env(RESULTS)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 and above, which
# have about 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the slices, far ahead of the
# registers that talk to them. Their clock pins are taken off here and hung on the register
# tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_2048x39}} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# SLICE INSERTION DELAY
# The slice's views carry the delay from its clock pins to its registers as clock tree paths,
# which the tree builder takes as the sink's insertion delay. Views of a placed slice have
# ideal clocks and give zero.
source flow/top/clock_report.tcl
set slice_lib [lindex [lsearch -all -inline $::env(LIBERTY) *ldr_slice*] 0]
foreach pin {clk reg_clk} {
  puts "slice insertion delay $pin: [format %.1f [slice_insertion $slice_lib $pin]] ps"
}

# TREES
# The tree is RVT, like the flops. The skew bound keeps the builder from spending skew on
# timing: without it the slices' registers spread over 70 ps around the top's.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(TREE_BOUNDS)

# Each SRAM gets a clock buffer of its own beside its pin, driven from the net above the
# nearest ungated leaf of the top's own registers, so that it sits as deep in the tree as they
# do. A leaf behind a clock gate would stop the SRAM's clock with the gate, and a leaf driver
# shared with the SRAM's long pin wire gave slow edges.
foreach entry $sram_clocks {
  lassign $entry pin old_net
  set clock [ungated_source $old_net]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set register_clock [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $register_clock eq "NULL" || [$register_clock getNet] eq "NULL"} continue
    if {[$inst findITerm GCLK] ne "NULL"} continue
    set net [$register_clock getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      if {[ungated_source $net] ne $clock} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf of $clock for [[$pin getInst] getName]"
  }
  set name [[$pin getInst] getName]
  $pin connect [[$best findITerm A] getNet]
  set location [list [expr {[ord::dbu_to_microns $x] - 2.0}] [ord::dbu_to_microns $y]]
  set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx4_ASAP7_75t_R \
    -location $location -buffer_name sram_clock -net_name sram_clock]
  puts "$name: $clock from [[[$best findITerm A] getNet] getName] through [$buffer getName]"
}

# TIMING WITH THE TREE
# The SDC's port delays count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup is repaired in the functional mode proper, with scan_en held low. Hold is repaired
# with it free, so that the shift paths into the scan inputs get their buffers as well.
# The hold margin covers the step from estimated to extracted wires. Setup repair sees
# scan_en as a constant and may rebuffer its tree, so slew and load are repaired again at
# the end with scan_en free, with a margin of 10%.
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# SAVE
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def

# REPORTS
set stage cts
source flow/top/report.tcl
