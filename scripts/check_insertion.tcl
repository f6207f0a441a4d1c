set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set limit 3.0

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# one corner a session
set corner $::env(CHECK_CORNER)
dict set corner_libs slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
dict set corner_libs fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
lassign [dict get $corner_libs $corner] cell_lib macro_lib
read_liberty $platform/lib/sg13g2_$cell_lib.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_$macro_lib.lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics of sign-off where given, estimates on a layout that is not yet
# routed, else extracted here with the flow's rules
set parasitics "own extraction"
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "sign-off parasitics"
} elseif {[info exists ::env(CHECK_PLACED)]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(CHECK_DIR) [file rootname [file tail $::env(CHECK_DEF)]].spef]
  write_spef $spef
  read_spef $spef
}

# every register and macro clock pin of the core clock
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins "[$inst getName]/A_CLK"]
    dict set sinks [get_full_name $pin] $pin
  }
}
set macro_count [llength [lsearch -all [dict keys $sinks] */A_CLK]]

set failures 0
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set latest 0.0
set earliest ""
set latest_pin ""
set missing 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || $arrival > 1e6} {
    incr missing
    if {$missing <= 5} {
      puts "FAIL: $name has no clock arrival in $mode at the $corner corner"
    }
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
puts [format "insertion: %s %s, %s, %d sinks (%d macros), %.3f to %.3f ns, latest at %s" \
  $mode $corner $parasitics [dict size $sinks] $macro_count $earliest $latest $latest_pin]
if {$missing} {
  puts "FAIL: $missing sinks without a clock arrival"
  incr failures
}
if {$latest > $limit} {
  puts [format "FAIL: insertion delay of clk reaches %.3f ns at %s in %s at the %s corner, over %.1f ns" \
    $latest $latest_pin $mode $corner $limit]
  incr failures
}

if {$macro_count != 15} {
  puts "FAIL: $macro_count macro clock pins, 15 expected"
  incr failures
}
if {$failures} {
  puts "insertion delay: FAIL"
  exit 1
}
puts "insertion delay: PASS"
