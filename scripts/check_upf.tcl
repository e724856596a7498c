# Read a UPF onto a netlist and check its names and clamps (openroad -exit scripts/check_upf.tcl)

set root [file normalize [file join [file dirname [info script]] ..]]
set design sf_tile
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
set upf_file $root/upf/$design.upf
if {[info exists ::env(UPF)]} {
  set upf_file [file normalize $::env(UPF)]
}
set work $root/build/upf
file mkdir $work
set problems {}

# kit views, LVT at the SS corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set cell_libs [concat \
  [glob $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib.gz] \
  [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz] \
  [glob $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_*.lib.gz] \
  [glob $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_*.lib.gz] \
  [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]]
set macro_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram_256x128.lef]

# The tile's flow may also pick SLVT cells; OpenROAD reads them, the quick synthesis does not use them.
set slvt_libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_SLVT_SS_nldm_*.lib*]
lappend lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Yosys cannot map onto gzipped Liberty, so the cell libraries are unpacked once.
set yosys_libs {}
foreach lib $cell_libs {
  set plain $work/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $lib
  } elseif {![file exists $plain]} {
    file mkdir $work/lib
    exec gzip -dc $lib > $plain
  }
  lappend yosys_libs $plain
}
set seq_lib [lsearch -inline $yosys_libs *SEQ*]
set map_libs [lsearch -all -inline -regexp $yosys_libs {SIMPLE|INVBUF}]

proc run_yosys {commands log} {
  if {[catch {exec -ignorestderr yosys -q -l $log -p [join $commands "; "]} message]} {
    puts stderr $message
    puts stderr "yosys failed, see $log"
    exit 1
  }
}

# RTL, with the behavioural SRAM models left out for the kit's views
set rtl_files [list $root/rtl/common/sf_pkg.sv]
foreach file [lsort [glob $root/rtl/common/*.sv $root/rtl/bank/*.sv $root/rtl/tile/*.sv]] {
  if {[file tail $file] ne "sf_pkg.sv"} {
    lappend rtl_files $file
  }
}
set read_rtl [list \
  "read_liberty -lib [join [concat $yosys_libs $macro_libs]]" \
  "read_slang --keep-hierarchy --blackboxed-module sf_bank --top $design [join $rtl_files]"]
if {$design eq "sf_bank"} {
  set read_rtl [lreplace $read_rtl 1 1 "read_slang --keep-hierarchy --top sf_bank [join $rtl_files]"]
}

# netlist: the one given in UPF_NETLIST (the final netlist in sign-off), else the flow's synthesis when
# there is one, else a quick hierarchical one
set netlist ""
if {[info exists ::env(UPF_NETLIST)]} {
  set netlist [file normalize $::env(UPF_NETLIST)]
  if {![file isfile $netlist]} {
    puts "FAIL no netlist $netlist"
    puts "check_upf: [file tail $upf_file] on $design cannot run"
    exit 1
  }
} elseif {[file isdirectory $root/build/flow/$design]} {
  set found [exec find $root/build/flow/$design -name 1_synth.v -o -name 1_2_yosys.v]
  foreach file [split $found \n] {
    if {$netlist eq "" || [file mtime $file] > [file mtime $netlist]} {
      set netlist $file
    }
  }
}

if {$netlist eq ""} {
  set netlist $work/${design}_synth.v
  set newest_rtl [tcl::mathfunc::max {*}[lmap file $rtl_files {file mtime $file}]]
  if {![file exists $netlist] || [file mtime $netlist] < $newest_rtl} {
    puts "synthesizing $design into $netlist"
    run_yosys [concat $read_rtl [list \
      "synth -top $design" \
      "dfflibmap -liberty $seq_lib" \
      "abc -liberty [join $map_libs { -liberty }]" \
      "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L" \
      "opt_clean -purge" \
      "write_verilog -noattr -noexpr $netlist"]] $work/${design}_synth.log
  }
}
puts "netlist $netlist"

# The tile netlist leaves sf_bank undefined. Its abstract defines it once the flow has written
# one, and a port-only module stands in before that.
set bank_views $root/build/flow/sf_bank/abstract
set extra_verilog {}
if {$design eq "sf_tile" && [info exists ::env(UPF_NETLIST)]} {
  # A given netlist is read with the bank views given beside it, and never with a stand-in.
  foreach {variable default} [list UPF_BANK_LEF $bank_views/sf_bank.lef UPF_BANK_LIB $bank_views/sf_bank_slow.lib] {
    set view $default
    if {[info exists ::env($variable)]} {
      set view $::env($variable)
    }
    if {![file isfile $view]} {
      puts "FAIL no bank view $view ($variable)"
      puts "check_upf: [file tail $upf_file] on $design cannot run"
      exit 1
    }
    if {$variable eq "UPF_BANK_LEF"} {
      lappend lefs $view
    } else {
      lappend macro_libs $view
    }
  }
} elseif {$design eq "sf_tile"} {
  if {[file exists $bank_views/sf_bank.lef] && [file exists $bank_views/sf_bank_slow.lib]} {
    lappend lefs $bank_views/sf_bank.lef
    lappend macro_libs $bank_views/sf_bank_slow.lib
  } else {
    set stub $work/sf_bank_ports.v
    run_yosys [list \
      [lindex $read_rtl 0] \
      "read_slang --top sf_bank [join $rtl_files]" \
      "blackbox sf_bank" \
      "select =sf_bank" \
      "write_verilog -noattr -blackboxes -selected $stub"] $work/sf_bank_ports.log
    lappend extra_verilog $stub
  }
}

# database
foreach lef $lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs $slvt_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
foreach file $extra_verilog {
  read_verilog $file
}
link_design -hier $design

# IEEE 1801 commands that this OpenROAD does not read
namespace eval upf_check {
  variable own_supplies 0
  variable supply_ports {}
  variable supply_nets {}
  variable domain_supplies
  variable port_states
  variable pst_supplies
  variable isolation_elements
  variable isolation_instances
  array set domain_supplies {}
  array set port_states {}
  array set pst_supplies {}
  array set isolation_elements {}
  array set isolation_instances {}

  proc problem {text} {
    lappend ::problems $text
  }

  proc is_supply {name} {
    variable supply_ports
    variable supply_nets
    expr {$name in $supply_ports || $name in $supply_nets}
  }

  # A flattened netlist joins the lower levels of a path into one name with dots.
  proc flat_names {path} {
    set parts [split $path /]
    set names {}
    for {set kept [llength $parts]} {$kept >= 1} {incr kept -1} {
      set name [join [lrange $parts 0 $kept-1] /]
      if {$kept < [llength $parts]} {
        append name . [join [lrange $parts $kept end] .]
      }
      lappend names $name
    }
    return $names
  }

  proc find_cell {path} {
    foreach name [flat_names $path] {
      set cell [get_cells -quiet $name]
      if {[llength $cell] == 1} {
        return $cell
      }
    }
    return ""
  }

  proc find_net {path} {
    foreach name [flat_names $path] {
      set net [get_nets -quiet $name]
      if {[llength $net] == 1} {
        return $net
      }
    }
    return ""
  }
}

if {[info commands upf_version] eq ""} {
  proc upf_version {version} {
    if {$version ni {2.0 2.1 3.0 3.1}} {
      upf_check::problem "upf_version $version is not a known version"
    }
  }
}

if {[info commands create_supply_net] eq ""} {
  set upf_check::own_supplies 1

  proc create_supply_port {args} {
    sta::parse_key_args create_supply_port args keys {-direction -domain} flags {}
    sta::check_argc_eq1 create_supply_port $args
    lappend upf_check::supply_ports [lindex $args 0]
  }

  proc create_supply_net {args} {
    sta::parse_key_args create_supply_net args keys {-domain} flags {-reuse -resolve}
    sta::check_argc_eq1 create_supply_net $args
    lappend upf_check::supply_nets [lindex $args 0]
  }

  proc connect_supply_net {args} {
    sta::parse_key_args connect_supply_net args keys {-ports} flags {}
    sta::check_argc_eq1 connect_supply_net $args
    set net [lindex $args 0]
    if {$net ni $upf_check::supply_nets} {
      upf_check::problem "connect_supply_net: $net is not a supply net"
    }
    foreach port $keys(-ports) {
      if {$port ni $upf_check::supply_ports} {
        upf_check::problem "connect_supply_net: $port is not a supply port"
      }
    }
  }

  proc set_domain_supply_net {args} {
    sta::parse_key_args set_domain_supply_net args keys {-primary_power_net -primary_ground_net} flags {}
    sta::check_argc_eq1 set_domain_supply_net $args
    set domain [lindex $args 0]
    foreach key {-primary_power_net -primary_ground_net} {
      if {![info exists keys($key)] || $keys($key) ni $upf_check::supply_nets} {
        upf_check::problem "set_domain_supply_net $domain: $key names no supply net"
      }
    }
    set upf_check::domain_supplies($domain) [array get keys]
  }

  # -state may repeat, so the options are walked here rather than parsed as keys.
  proc add_port_state {port args} {
    if {![upf_check::is_supply $port]} {
      upf_check::problem "add_port_state: $port is not a supply port"
    }
    foreach {option state} $args {
      if {$option ne "-state" || [llength $state] < 2} {
        upf_check::problem "add_port_state $port: $option $state is not a state"
        continue
      }
      lappend upf_check::port_states($port) [lindex $state 0]
    }
  }

  proc create_pst {args} {
    sta::parse_key_args create_pst args keys {-supplies} flags {}
    sta::check_argc_eq1 create_pst $args
    foreach supply $keys(-supplies) {
      if {![upf_check::is_supply $supply]} {
        upf_check::problem "create_pst: $supply is not a supply"
      }
    }
    set upf_check::pst_supplies([lindex $args 0]) $keys(-supplies)
  }

  proc add_pst_state {args} {
    sta::parse_key_args add_pst_state args keys {-pst -state} flags {}
    sta::check_argc_eq1 add_pst_state $args
    set name [lindex $args 0]
    if {![info exists upf_check::pst_supplies($keys(-pst))]} {
      upf_check::problem "add_pst_state $name: no table $keys(-pst)"
      return
    }
    set supplies $upf_check::pst_supplies($keys(-pst))
    if {[llength $keys(-state)] != [llength $supplies]} {
      upf_check::problem "add_pst_state $name: [llength $keys(-state)] states for [llength $supplies] supplies"
      return
    }
    foreach supply $supplies state $keys(-state) {
      if {![info exists upf_check::port_states($supply)] || $state ni $upf_check::port_states($supply)} {
        upf_check::problem "add_pst_state $name: $supply has no state $state"
      }
    }
  }
}

# OpenROAD's set_isolation has neither -elements nor -instance, so both are kept here and the rest is
# passed on.
rename set_isolation upf_check::openroad_set_isolation
proc set_isolation {args} {
  foreach {option store} {-elements isolation_elements -instance isolation_instances} {
    set index [lsearch -exact $args $option]
    if {$index >= 0} {
      set upf_check::${store}([lindex $args 0]) [lindex $args $index+1]
      set args [lreplace $args $index $index+1]
    }
  }
  upf_check::openroad_set_isolation {*}$args
}

# read, with the reader's warnings counted as faults
utl::teeStringBegin
set read_failed [catch {read_upf -file $upf_file} message]
set read_log [utl::teeStringEnd]
if {$read_failed} {
  lappend problems "read_upf stopped: $message"
}
foreach line [split $read_log \n] {
  if {[regexp {\[(WARNING|ERROR) UPF-} $line]} {
    lappend problems "read_upf: $line"
  }
}

# domains and their elements
set block [ord::get_db_block]
set domains [$block getPowerDomains]
set top_domains 0
array set element_domain {}
foreach domain $domains {
  set name [$domain getName]
  foreach element [$domain getElements] {
    if {$element eq "."} {
      incr top_domains
    } elseif {[get_cells -quiet $element] eq ""} {
      lappend problems "domain $name: element $element is no instance of $design"
    } else {
      set element_domain($element) $name
    }
  }
  if {$upf_check::own_supplies && ![info exists upf_check::domain_supplies($name)]} {
    lappend problems "domain $name has no supply nets"
  }
}
if {$top_domains != 1} {
  lappend problems "$top_domains domains hold the top scope, not one"
}
foreach name [array names upf_check::domain_supplies] {
  if {[$block findPowerDomain $name] eq "NULL"} {
    lappend problems "set_domain_supply_net names no domain $name"
  }
}

# isolation strategies
array set covered {}
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set domain [$isolation getPowerDomain]
  set signal [$isolation getIsolationSignal]
  if {$signal ne "" && [get_pins -quiet $signal] eq "" && [upf_check::find_net $signal] eq ""} {
    lappend problems "isolation $name: signal $signal is no pin or net"
  }
  foreach master [$isolation getIsolationCells] {
    if {$master eq "NULL"} {
      lappend problems "isolation $name: an interface cell is no library cell"
    }
  }
  if {![info exists upf_check::isolation_elements($name)]} {
    continue
  }
  foreach element $upf_check::isolation_elements($name) {
    set instance [file dirname $element]
    set pins [get_pins -quiet $element]
    if {$pins eq ""} {
      set pins [get_pins -quiet $element\[*\]]
    }
    if {![info exists element_domain($instance)] || $element_domain($instance) ne [$domain getName]} {
      lappend problems "isolation $name: $element is not on the boundary of [$domain getName]"
    } elseif {$pins eq ""} {
      lappend problems "isolation $name: no pin $element"
    }
    foreach pin $pins {
      if {[$isolation getAppliesTo] eq "outputs" && [get_property $pin direction] ne "output"} {
        lappend problems "isolation $name: [get_full_name $pin] is no output"
      }
      lappend covered([get_full_name $pin]) $name
    }
  }
}

# Every output of an isolated instance has exactly one strategy.
foreach instance [array names element_domain] {
  set domain [$block findPowerDomain $element_domain($instance)]
  if {[llength [$domain getIsolations]] == 0} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == output"] {
    set pin_name [get_full_name $pin]
    if {![info exists covered($pin_name)]} {
      lappend problems "output $pin_name has no isolation strategy"
    } elseif {[llength $covered($pin_name)] > 1} {
      lappend problems "output $pin_name is in strategies $covered($pin_name)"
    }
  }
}

# Clamp cells named by the strategies (-instance). Each is one of its strategy's interface cells, placed
# on the one load of its bank output, and ANDs that output with an enable that comes from the isolation
# signal through buffers, so it holds 0 while the signal is low. The isolation signal is the status_open or
# data_open input of one bank port, and every element and clamp of the strategy belongs to that bank. The
# signal in turn comes from that bank's enable register of the same group in the power sequencer
# (u_power_seq.g_open[N].u_status_open or u_data_open) and from test_mode, and from nothing else.
namespace eval upf_check {
  proc output_function {cell} {
    set ports [[get_lib_cells -of_objects $cell] liberty_port_iterator]
    set result {}
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port function] ne ""} {
        set result [list [$port name] [$port function]]
      }
    }
    $ports finish
    return $result
  }

  proc net_pins {object} {
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
      return {}
    }
    return [get_pins -quiet -of_objects $net]
  }

  proc driver {pin} {
    set drivers {}
    foreach other [net_pins $pin] {
      if {[get_property $other direction] eq "output"} {
        lappend drivers $other
      }
    }
    return $drivers
  }

  proc cell_input {cell name} {
    get_pins -quiet [get_full_name $cell]/$name
  }

  # Returns the problem with the enable of a clamp, or "" when it is the isolation signal through buffers.
  proc enable_problem {pin signal_list} {
    array set signal_pins $signal_list
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
      if {[info exists signal_pins([get_full_name $pin])]} {
        return [expr {$inverted ? "its enable is the inverse of the isolation signal" : ""}]
      }
      set drivers [driver $pin]
      if {[llength $drivers] != 1} {
        return "its enable at [get_full_name $pin] has [llength $drivers] drivers and is not the isolation signal"
      }
      set cell [get_cells -of_objects $drivers]
      lassign [output_function $cell] output function
      if {[regexp {^!?([A-Z]+)$} $function -> input] && [cell_input $cell $input] ne ""} {
        set inverted [expr {$inverted ^ [string match !* $function]}]
        set pin [cell_input $cell $input]
        continue
      }
      return "its enable comes from [get_full_name $drivers] ([get_property $cell ref_name]), not from the isolation signal"
    }
    return "its enable passes more than 64 buffers"
  }

  # The net at the head of the buffers and inverters that drive a net
  proc through_buffers {net} {
    for {set step 0} {$step < 64} {incr step} {
      set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $pins] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
        return $net
      }
      set cell [get_cells -of_objects $pins]
      lassign [output_function $cell] output function
      if {![regexp {^!?([A-Z]+)$} $function -> input] || [cell_input $cell $input] eq ""} {
        return $net
      }
      set net [get_nets -quiet -of_objects [cell_input $cell $input]]
    }
    return $net
  }

  # Flops and ports within six gates before a net, buffers and inverters aside
  proc net_sources {net} {
    set sources {}
    set frontier [list $net]
    for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
      set following {}
      foreach net $frontier {
        set net [through_buffers $net]
        foreach port [get_ports -quiet -of_objects $net] {
          if {[get_property $port direction] eq "input"} {
            lappend sources "port [get_full_name $port]"
          }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
            lappend sources "flop [get_full_name $cell]"
          } elseif {[regexp {^(sf_bank|fakeram)} $master]} {
            lappend sources "macro [get_full_name $pin]"
          } else {
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
              lappend following [get_nets -quiet -of_objects $input]
            }
          }
        }
      }
      set frontier $following
    }
    if {[llength $frontier] > 0} {
      lappend sources "logic deeper than six gates, buffers and inverters aside"
    }
    return [lsort -unique $sources]
  }
}

set clamp_count 0
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  if {![info exists upf_check::isolation_instances($name)]} {
    lappend problems "isolation $name names no clamp cells (-instance)"
    continue
  }
  set lib_cells {}
  foreach master [$isolation getIsolationCells] {
    if {$master ne "NULL"} {
      lappend lib_cells [$master getName]
    }
  }
  set signal [$isolation getIsolationSignal]
  if {[$isolation getClampValue] ne "0" || [$isolation getIsolationSense] ne "low"} {
    lappend problems "isolation $name: clamp value [$isolation getClampValue] with sense [$isolation getIsolationSense] is not an AND clamp"
  }

  # isolation signal: a bank port's enable, from that bank's register in the sequencer and test_mode
  set bank ""
  if {![regexp {^u_bank_port(\d+)/(status|data)_open$} $signal -> bank group]} {
    lappend problems "isolation $name: $signal is not the status_open or data_open input of a bank port"
  } else {
    set register_name "u_power_seq.g_open\[$bank\].u_${group}_open.u_reg"
    set members [lmap entry $upf_check::isolation_instances($name) {lindex $entry 1}]
    if {[info exists upf_check::isolation_elements($name)]} {
      set members [concat $upf_check::isolation_elements($name) $members]
    }
    foreach element $members {
      if {![string match "u_bank$bank/*" $element]} {
        lappend problems "isolation $name: $element is not an output of u_bank$bank, whose enable $signal is"
      }
    }
    foreach entry $upf_check::isolation_instances($name) {
      if {![string match "u_bank_port$bank/*" [lindex $entry 0]]} {
        lappend problems "isolation $name: clamp cell [lindex $entry 0] is not in u_bank_port$bank, whose enable $signal is"
      }
    }
  }
  set signal_net [upf_check::find_net $signal]
  array unset signal_pins
  array set signal_pins {}
  if {$signal_net eq ""} {
    lappend problems "isolation $name: no net $signal in the netlist"
  } else {
    foreach pin [get_pins -quiet -of_objects $signal_net] {
      set signal_pins([get_full_name $pin]) 1
    }
    set sources [upf_check::net_sources $signal_net]
    if {$bank ne ""} {
      set register [lsearch -all -inline -regexp $sources \
        "^flop (.*\[./\])?u_power_seq\[./\]g_open\\\\?\\\[$bank\\\\?\\\]\[./\]u_${group}_open\[./\]u_reg\$"]
      if {[llength $register] != 1 || [lsort [concat $register [list "port test_mode"]]] ne $sources} {
        lappend problems "isolation $name: $signal comes from [join $sources {, }], not from $register_name and test_mode alone"
      }
    }
  }

  # clamp cells
  array unset clamp_of
  array set clamp_of {}
  foreach entry $upf_check::isolation_instances($name) {
    lassign $entry path port
    if {[info exists clamp_of($port)]} {
      lappend problems "isolation $name: $port has clamp cells $clamp_of($port) and $path"
      continue
    }
    set clamp_of($port) $path
    set cell [upf_check::find_cell $path]
    set port_pin [get_pins -quiet $port]
    if {$cell eq ""} {
      lappend problems "isolation $name: no clamp cell $path for $port"
      continue
    }
    if {[llength $port_pin] != 1} {
      lappend problems "isolation $name: clamp cell $path names no single bank pin $port"
      continue
    }
    set master [get_property $cell ref_name]
    if {$master ni $lib_cells} {
      lappend problems "isolation $name: clamp cell $path is a $master, not one of its interface cells"
      continue
    }
    lassign [upf_check::output_function $cell] output function
    if {![regexp {^\(?([A-Z]+)\*([A-Z]+)\)?$} $function -> first second]} {
      lappend problems "isolation $name: clamp cell $path ($master) computes $function, not an AND of two inputs"
      continue
    }
    set loads [get_ports -quiet -of_objects [get_nets -quiet -of_objects $port_pin] -filter "direction == output"]
    foreach pin [upf_check::net_pins $port_pin] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    set data_pin [upf_check::cell_input $cell $first]
    set enable_pin [upf_check::cell_input $cell $second]
    if {[llength $loads] == 1 && [get_full_name $loads] eq [get_full_name $enable_pin]} {
      lassign [list $enable_pin $data_pin] data_pin enable_pin
    }
    if {[llength $loads] != 1 || [get_full_name $loads] ne [get_full_name $data_pin]} {
      lappend problems "isolation $name: $port reaches [llength $loads] loads, not clamp cell $path alone"
      continue
    }
    set problem [upf_check::enable_problem $enable_pin [array get signal_pins]]
    if {$problem ne ""} {
      lappend problems "isolation $name: clamp cell $path on $port: $problem"
      continue
    }
    incr clamp_count
  }

  # Every bit of the strategy's elements has its clamp.
  if {[info exists upf_check::isolation_elements($name)]} {
    foreach element $upf_check::isolation_elements($name) {
      set pins [get_pins -quiet $element]
      if {$pins eq ""} {
        set pins [get_pins -quiet $element\[*\]]
      }
      foreach pin $pins {
        if {![info exists clamp_of([get_full_name $pin])]} {
          lappend problems "isolation $name: no clamp cell named for [get_full_name $pin]"
        }
      }
    }
  }
}

# verdict
foreach text $problems {
  puts "FAIL $text"
}
if {[llength $problems] > 0} {
  puts "check_upf: [file tail $upf_file] on [file tail $netlist] of $design, [llength $problems] faults"
  exit 1
}
puts "check_upf: [file tail $upf_file] on [file tail $netlist] of $design, [llength $domains] domains, [llength [$block getIsolations]] isolation strategies, $clamp_count clamp cells, no faults"
exit 0
