# ==============================================================================
# synth.tcl : gate-level synthesis with gatesyn
# ==============================================================================

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc     $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner only. LVT comes first and gives the time unit; the macros come
# last, since their Liberty is in ns and pF.
set cell_libraries [list]
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz \
                  AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
    lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty {*}$cell_libraries
read_liberty $platform/lib/NLDM/fakeram_256x128.lib \
             $platform/lib/NLDM/fakeram_256x64.lib \
             $platform/lib/NLDM/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeram_256x128.lef \
         $platform/lef/fakeram_256x64.lef \
         $platform/lef/fakeram7_128x64.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The platform's weak cells stay barred. Flip-flops are LVT DFFHQN only, whose
# scan twin SDFH replaces them after the floorplan: DFFHQx4 and the other flops
# without a twin, latches, clock gates and scan flops are not inferred. The
# wrappers instantiate their own clock gates and synchronizer flops.
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources

# Registers keep their names and polarity, so that the netlist pairs with the
# RTL register by register in the equivalence check and the sign-off rtl check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# The constraints make the path from the core reset synchronizer's output
# through the port gates to hdr_in_ready and hdr_out_valid false (see the
# reset gating of constraints/header.sdc). gatesyn takes no register output
# in the -from of a false path, and without this line it timed that path as
# the design's worst and rated its builds by it. A maximum delay from the
# output pin, which gatesyn does take, gives it the same freedom. Which of
# its two builds then stands still follows the draw of cells (README.rst).
set reset_output [get_pins {u_clock_reset.u_reset_sync.g_bit?0?.u_second/QN}]
if {[llength $reset_output] != 1} {
  error "the core reset synchronizer's output pin is not found once: '$reset_output'"
}
set_max_delay 100000 -from $reset_output -to [get_ports {hdr_in_ready hdr_out_valid}]

# Layout derates cells by 5%; synthesis aims 5% beyond that, to leave room for
# wires and legalisation.
set_timing_derate -late -cell_delay 1.10

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $reports
synthesize -effort high -stages $reports/stages

report_results                > $reports/synth_results.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_checks -path_count 20  > $reports/synth_paths.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt

# ------------------------------------------------------------------------------
# Cell count by threshold voltage
# ------------------------------------------------------------------------------

# The specification allows SLVT for at most 35% of the cells.
array set count {L 0 R 0 SL 0 other 0}
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
  }
}
set summary [open $reports/cell_count.txt w]
puts $summary [format "%-8s %8s %7s" vt cells share]
foreach vt {L R SL other} {
  puts $summary [format "%-8s %8d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
puts $summary [format "%-8s %8d" total $total]
close $summary

write_netlist $netlist
