# Flat timing of the top with its tiles

# take the run settings from the environment
foreach name {FLOW_HOME FLAT_CORNER FLAT_MODE FLAT_OUT FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_TILE_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set run ${corner}_$mode
set out_dir $::env(FLAT_OUT)
set summary_file $out_dir/${run}_summary.txt
set paths_file $out_dir/${run}_paths.txt
set started [clock seconds]
set summary {}
file mkdir $out_dir

proc progress {text} {
  puts [format "flat %s %4d s: %s" $::run [expr {[clock seconds] - $::started}] $text]
}

proc note {text} {
  lappend ::summary $text
  puts $text
}

proc record {text} {
  lappend ::summary $text
}

proc write_summary {verdict} {
  set file [open $::summary_file w]
  puts $file "Flat timing of dpd_top, corner $::corner, mode $::mode"
  puts $file [join $::summary \n]
  puts $file $verdict
  close $file
}

proc stop {reason} {
  note "FAIL: $reason"
  write_summary "FLAT TIMING $::run FAIL"
  progress "FAIL, summary in $::summary_file"
  exit 1
}

# check the inputs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc_file $::env(FLAT_SDC)
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]
foreach input [concat $cell_libs $sram_libs $tile_netlist $top_netlist $tile_spef $top_spef $sdc_file] {
  record "input $input"
  if {![file isfile $input]} {
    stop "missing input $input"
  }
}
progress "inputs present"

# read the cell and SRAM views
# The clock gate's arcs from CLK to GCLK carry a 'when' condition, so a
# clock gate whose ENA or SE is held at 1 passes no rising edge in OpenSTA
# and its registers stay unclocked. Read a run-time copy of each SEQ
# Liberty without that condition.
suppress_msg 1212
file mkdir $out_dir/liberty/$run
foreach lib $cell_libs {
  if {[string match *_SEQ_* $lib]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    set lib $out_dir/liberty/$run/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
    progress "removed $count clock gate conditions in [file tail $lib]"
  }
  read_liberty $lib
}
foreach lib $sram_libs {
  read_liberty $lib
}
progress "read Liberty of corner $corner"

# link the top with the tiles' netlist
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes dpd_top} linked] || $linked != 1} {
  stop "link error: dpd_top does not link, see the warnings in the log"
}
set tiles [get_cells -quiet -filter "ref_name == dpd_tile" *]
if {![llength $tiles]} {
  stop "link error: dpd_top holds no dpd_tile instance"
}
set tile_names [lmap tile $tiles {get_full_name $tile}]
note "tiles: [llength $tiles] ([join $tile_names {, }])"
progress "linked dpd_top with [llength $tiles] tiles"

# read the parasitics of the top and of each tile copy
read_spef $top_spef
foreach name $tile_names {
  read_spef -path $name $tile_spef
}
progress "read parasitics"

# read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
progress "read $sdc_file"

# record the mean clock arrival that the port budgets count from
lassign [at_mean_arrival clk] - - - reference
set reference_name [expr {$reference eq "" ? "none" : [get_full_name $reference]}]
note [format "mean clock arrival at all registers: %.1f ps (reference pin %s)" \
  [mean_clock_arrival clk] $reference_name]

# compare the mean over the top's own registers
# The top's sign-off times each tile by its Liberty view, so only these
# registers set its port budgets there.
set top_latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies {fakeram_256x128 fakeregfile_64x64}] clk] {
  set name [get_full_name $pin]
  if {[lsearch -exact $tile_names [lindex [split $name /] 0]] < 0} {
    lappend top_latencies [lindex $corners 1]
  }
}
if {[llength $top_latencies]} {
  note [format "mean clock arrival at the top's own %d registers: %.1f ps" [llength $top_latencies] \
    [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies] * 1e12}]]
}

# sort the drivers without parasitics
# Only tie cells and drivers without load may lack a wire. A net held by
# case analysis fails too, because the other mode toggles it. The report
# lists drivers without parasitics first, then those that miss some loads,
# each followed by the loads.
set annotation_file $out_dir/${run}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set lines [split [read $file] \n]
close $file
set constant {}
set unconnected {}
set unannotated {}
set partial {}
set section ""
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line - section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line - name]} {
    continue
  }
  if {$section ne ""} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend constant $name
  } elseif {![llength $loads]} {
    lappend unconnected $name
  } else {
    lappend unannotated $name
  }
}
if {![string match "Found *" [lindex $lines 0]]} {
  stop "no parasitic annotation report in $annotation_file"
}
note "drivers without parasitics: [llength $unannotated], partially annotated: [llength $partial]"
note "  allowed: [llength $constant] constant, [llength $unconnected] without load"
foreach name $constant {
  record "  constant: $name"
}
foreach name $unconnected {
  record "  without load: $name"
}
foreach name [lrange $unannotated 0 99] {
  note "  unannotated: $name"
}
foreach name [lrange $partial 0 99] {
  note "  partially annotated: $name"
}
if {[llength $unannotated] > 100 || [llength $partial] > 100} {
  note "  only the first 100 of each are listed; all are in $annotation_file"
}
set failures {}
if {[llength $unannotated] || [llength $partial]} {
  lappend failures "[llength $unannotated] unannotated and [llength $partial] partially annotated drivers"
}
progress "checked parasitic annotation"

# report slack and the worst paths
set boundary [get_pins -of_objects $tiles]
close [open $paths_file w]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  note [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $check $worst $total]
  if {$worst < 0} {
    lappend failures "negative $check slack"
  }
  if {$worst > 1e20} {
    lappend failures "no $check path"
  }

  foreach {label through} [list all {} "crossing a tile boundary" [list -through $boundary]] {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack {*}$through]
    set rows {}
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      set levels {}
      foreach name [list $from $to] {
        set level top
        foreach tile $tile_names {
          if {[string first $tile/ $name] == 0} {
            set level $tile
          }
        }
        lappend levels $level
      }
      lappend rows [list [get_property $end slack] $from $to {*}$levels $end]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 9]
    note "10 worst $check paths, $label (slack ps, from, to, levels):"
    foreach row $rows {
      note [format "  %8.1f  %s -> %s  (%s -> %s)" {*}[lrange $row 0 4]]
    }

    # write the worst path in full
    if {[llength $rows]} {
      sta::redirect_file_append_begin $paths_file
      puts "Worst $check path, $label"
      sta::report_path_ends [list [lindex $rows 0 5]]
      sta::redirect_file_end
    }
  }
  progress "reported $check"
}

# give the verdict
if {[llength $failures]} {
  stop [join $failures {, }]
}
write_summary "FLAT TIMING $run PASS"
progress "PASS, summary in $summary_file"
