# Flat timing of the tile with its four banks, one mode and one corner a session
# (sta -no_init -no_splash -exit scripts/flat_timing.tcl, with FLAT_MODE and FLAT_CORNER)

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set flow $root/build/flow
if { [info exists ::env(FLAT_FLOW)] } {
  set flow $::env(FLAT_FLOW)
}

proc fail { text } {
  puts "flat timing $::mode $::corner: FAIL, $text"
  exit 1
}

set tile_netlist $flow/sf_tile/results/6_final.v
set bank_netlist $flow/sf_bank/results/6_final.v
set tile_spef $flow/sf_tile/results/6_final.spef
set bank_spef $flow/sf_bank/results/6_final.spef
set sdc $root/constraints/sf_tile/$mode.sdc
foreach file [list $tile_netlist $bank_netlist $tile_spef $bank_spef $sdc] {
  if { ![file exists $file] } {
    fail "missing $file"
  }
}

# cells at the corner, LVT and SLVT, and the SRAMs' typical views
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_*]
  }
}
# the SDC's driving cell
lappend libs {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_*]
lappend libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib
foreach lib $libs {
  read_liberty $lib
}

# hierarchical link, each bank an instance of the bank's own netlist
read_verilog $bank_netlist
read_verilog $tile_netlist
if { ![link_design -no_black_boxes sf_tile] } {
  fail "sf_tile does not link"
}

# parasitics
# The tile's SPEF goes first. A bank's SPEF read under its instance adds the bank's part of every port
# net to the network that the tile's SPEF made for that net, so the net from the tile's driver to the
# cells inside the bank is one network. A tile SPEF read after the banks would replace those networks.
read_spef $tile_spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $bank_spef
}

set ::clock_tree_built 1
source $sdc
# The bank SRAMs have a typical view only, like the buffer SRAMs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]
if { [info exists ::env(FLAT_EXTRA)] } {
  source $::env(FLAT_EXTRA)
}

# annotation
# Dummy loads of the clock trees and unused inputs drive no pin, so they need no parasitics. Every other
# driver must have one network that reaches each of its loads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set section ""
set idle 0
set misses {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { [string match "Found * partially unannotated drivers." $name] } {
    set section partial
  } elseif { [string match "Found * unannotated drivers." $name] } {
    set section bare
  } elseif { $name ne "" && $section eq "partial" && ![string match "  *" $line] } {
    # The loads that a partial network misses follow its driver, indented by one more space.
    lappend misses "$name in part"
  } elseif { $name ne "" && $section eq "bare" } {
    set loads 0
    set pin [sta::find_pin $name]
    if { $pin ne "NULL" } {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while { [$edges has_next] } {
          if { [[$edges next] role] eq "wire" } {
            incr loads
          }
        }
        $edges finish
      }
    }
    if { $pin ne "NULL" && $loads == 0 } {
      incr idle
    } else {
      lappend misses $name
    }
  }
}
puts "parasitics: [llength $misses] drivers with loads lack them in full or in part, $idle drivers without loads"
if { [llength $misses] } {
  fail "drivers lacking parasitics: [llength $misses] ([join [lrange $misses 0 4] {, }])"
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ps [expr {[sta::time_sta_ui $setup]}]
set hold_ps [expr {[sta::time_sta_ui $hold]}]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# A check that cannot see a path fails too.
if { ![string is double -strict $setup_ps] || ![string is double -strict $hold_ps] } {
  fail "no timed path"
}
set verdict PASS
if { $setup_ps < 0 || $hold_ps < 0 } {
  set verdict FAIL
}
puts [format "flat timing %s %s: %s, setup %.1f ps, hold %.1f ps" $mode $corner $verdict $setup_ps $hold_ps]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
