# Top-level ECO stage: does the routed top need an ECO route?
#
# Reads the clock step's database with its extraction at both corners
# (flow/dpd/extract.tcl) and holds it to the bars that sign-off holds it to,
# each with a small guard: setup at SS and hold at SS and FF at least 1 ps
# (hold with the scan enable free, so that the shift paths count), every
# pin 10 ps or more under its slew limit (the cells' 320 ps; the tiles'
# views set none on their pins, so neither repair nor sign-off holds those
# to one) and within its capacitance limit, no register clock pin over
# 60 ps at SS (sign-off allows 60 ps at TT, which on the third layout read
# 6 to 10% under SS) and no port-register group over 20 um from its clock
# buffer (the clock-tree stage's rule). Where the routed top meets every
# bar, the ECO stage's repair would only add margin, and its incremental
# route takes about 45 minutes whatever it has to route (runs/eco-check.rst):
# the clock step's database is written unchanged.
#
# Where only setup, hold or slew misses, threshold-voltage swaps come first:
# the kit's L, R and SL cells of one function and size have the same
# outline, pins and blockages (they differ in their implant layers alone),
# so a swap changes no wire. A slew miss gets its driver swapped from R to
# L, kept where it keeps 1 ps of hold and the slew comes down; a hold miss
# gets its data path's L cells swapped to R, each kept only where the cell
# keeps 1 ps of setup; a setup miss gets its data path's R cells swapped to
# L, each kept only where it keeps 1 ps of hold. The flow loads no SL cell,
# so the SLVT share stays as it was. If the swaps meet every bar, the
# swapped database is written; otherwise nothing is.
#
# The database goes to ECO_CHECK_OUT (by default 5_3_eco.odb, as a step of
# the ECO stage between its clock and repair steps). At this commit the
# check is not in the flow's chain: make dpd-eco-check runs it on the built
# top and writes 5_3_eco_check.odb.

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
set written [expr {[info exists ::env(ECO_CHECK_OUT)] ? $::env(ECO_CHECK_OUT) : "$out/5_3_eco.odb"}]
read_db $out/5_3_clock.odb
source flow/common/platform.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/dpd_func.sdc
foreach corner $corners {
  read_spef -corner $corner $out/5_3_clock.spef
}
source flow/dpd/clock_buffers.tcl

set guard_ps 1.0
set slew_guard_ps 10.0
set clock_slew_bar_ps 60.0
set group_bar_um 20.0

# every bar that the routed top misses, as {class figure}
# Setup is timed with the scan enable low, as sign-off's functional mode
# holds it; hold with it free, so that the shift mode's scan paths count.
proc eco_misses {} {
  set misses {}
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -corner SS -max]
  if {$setup < $::guard_ps} {
    lappend misses [list setup [format "SS %.1f ps" $setup]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner $::corners {
    set hold [sta::worst_slack -corner $corner -min]
    if {$hold < $::guard_ps} {
      lappend misses [list hold [format "%s %.1f ps" $corner $hold]]
    }
  }
  set slew [sta::max_slew_check_slack]
  set slew_over [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_check_slack]
  set cap_over [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  if {$slew < $::slew_guard_ps} {
    lappend misses [list slew [format "worst %.1f ps from the limit, %d pins over" $slew $slew_over]]
  }
  if {$cap < 0.0} {
    lappend misses [list capacitance [format "worst %.2f fF from the limit, %d pins over" $cap $cap_over]]
  }
  set slow [slow_clock_buffers $::clock_slew_bar_ps eco_check 1]
  if {$slow > 0} {
    lappend misses [list clock "$slow clock nets with register clock pins over $::clock_slew_bar_ps ps"]
  }
  set far [local_clock_buffers $::group_bar_um eco_check 1]
  if {$far > 0} {
    lappend misses [list clock "$far port register groups over $::group_bar_um um from their buffer"]
  }
  return $misses
}

# the same cell in another threshold-voltage flavour, or "" if there is none
proc flavour {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
    return ""
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

# the worst slack through any pin of an instance, max or min
# The clock, scan enable and scan input pins are left out: while the scan
# enable is free, the shift paths are timed against the functional clock,
# and a swap's setup there is no miss.
proc cell_slack {inst min_max} {
  set worst 1e9
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] isSpecial]} continue
    if {[[$term getMTerm] getName] in {CLK SE SI}} continue
    set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# swap the data-path cells of the endpoints under the guard
# kind hold: L to R, kept where setup keeps the guard; kind setup: R to L,
# kept where hold keeps it. Returns the number of swaps kept.
proc vt_swaps {kind} {
  set block [ord::get_db_block]
  if {$kind eq "hold"} {
    set path_delay min
    set from L
    set to R
    set other max
    unset_case_analysis [get_ports scan_en]
  } else {
    set path_delay max
    set from R
    set to L
    set other min
    set_case_analysis 0 [get_ports scan_en]
  }
  # the endpoints and their data paths' instances, gathered first: the
  # timer's path objects do not outlive an edit of the netlist
  set work {}
  foreach corner [expr {$kind eq "hold" ? $::corners : {SS}}] {
    foreach path [find_timing_paths -path_delay $path_delay -corner $corner \
                    -slack_max $::guard_ps -group_path_count 2000 -endpoint_path_count 1] {
      set names {}
      foreach point [lreverse [get_property $path points]] {
        if {[regsub {/[^/]*$} [get_full_name [get_property $point pin]] {} name] && $name ni $names} {
          lappend names $name
        }
      }
      lappend work [list [get_full_name [$path pin]] $names]
    }
  }
  set kept 0
  set tried [dict create]
  foreach item $work {
    lassign $item endpoint names
    set end_pin [sta::find_pin $endpoint]
    if {$end_pin eq "NULL"} {
      set end_pin [get_ports -quiet [string map {[ \\[ ] \\]} $endpoint]]
    }
    regsub {/[^/]*$} $endpoint {} end_inst
    foreach name $names {
      if {$name eq $end_inst} continue
      # the database's names escape brackets
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $tried $name]} continue
      dict set tried $name 1
      set original [[$inst getMaster] getName]
      set swapped [flavour $inst $from $to]
      if {$swapped eq ""} continue
      set sta_inst [sta::find_instance $name]
      replace_cell $sta_inst $swapped
      if {[cell_slack $inst $other] < $::guard_ps} {
        replace_cell $sta_inst $original
        continue
      }
      incr kept
      puts "eco_check: $kind at $endpoint: $name $original -> $swapped"
      if {$end_pin ne "" && [get_property $end_pin slack_$path_delay] >= $::guard_ps} break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $kept
}

# swap the drivers of the pins within the slew guard to a faster flavour
# R goes to L, L to SL; a swap is kept where the driver keeps 1 ps of hold
# and the pin's slew comes down. The pins are those of the cells (the tiles'
# pins have no limit): a design limit at the guard lists them, and is then
# lifted again, so that each pin keeps its library's limit.
proc slew_swaps {} {
  set block [ord::get_db_block]
  unset_case_analysis [get_ports scan_en]
  set_max_transition [expr {320.0 - $::slew_guard_ps}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set kept 0
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex $line 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![regsub {/[^/]*$} $name {} inst_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set term [$inst findITerm [lindex [split $name /] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set driver_name [string map {\\[ [ \\] ]} [$driver getName]]
    foreach {from to} {R L L SL} {
      set swapped [flavour $driver $from $to]
      if {$swapped eq ""} continue
      set before [get_property $pin slew_max]
      set original [[$driver getMaster] getName]
      set sta_inst [sta::find_instance $driver_name]
      replace_cell $sta_inst $swapped
      if {[cell_slack $driver min] < $::guard_ps || [get_property $pin slew_max] >= $before} {
        replace_cell $sta_inst $original
        break
      }
      incr kept
      puts [format "eco_check: slew at %s (%.1f ps): %s %s -> %s, now %.1f ps" \
        $name $before $driver_name $original $swapped [get_property $pin slew_max]]
      if {[get_property $pin slew_max] <= 320.0 - $::slew_guard_ps} break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $kept
}

proc report_misses {label misses} {
  if {[llength $misses] == 0} {
    puts "eco_check: $label, every bar met"
  }
  foreach miss $misses {
    puts "eco_check: $label, [lindex $miss 0] misses: [lindex $miss 1]"
  }
}

set misses [eco_misses]
report_misses extraction $misses
if {[llength $misses] == 0} {
  file copy -force $out/5_3_clock.odb $written
  puts "eco_check: wrote $written, the clock step's database unchanged"
  exit
}
set classes [lsort -unique [lmap miss $misses {lindex $miss 0}]]
if {[llength [lsearch -all -inline -not -regexp $classes {^(setup|hold|slew)$}]] > 0} {
  puts "eco_check: misses beyond setup, hold and slew; the repair step follows"
  exit
}
set swaps 0
if {"slew" in $classes} {
  incr swaps [slew_swaps]
}
if {"hold" in $classes || "slew" in $classes} {
  incr swaps [vt_swaps hold]
}
if {"setup" in $classes} {
  incr swaps [vt_swaps setup]
}
set misses [eco_misses]
report_misses "after $swaps swaps" $misses
if {[llength $misses] == 0} {
  write_db $written
  puts "eco_check: wrote $written with $swaps threshold-voltage swaps and the wires unchanged"
  exit
}
puts "eco_check: the swaps leave misses; the repair step follows"
