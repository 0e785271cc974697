# env: VIEWS_MODE (func, shift, model or shift_model), VIEWS_OUT, FLOW_HOME, and
# for func and shift VIEWS_ODB with the corner SPEFs already in VIEWS_OUT
#
# The project's port budgets count from the registers' mean clock arrival,
# through at_mean_arrival, which only the sign-off command installs. It runs
# here once on the final database with the slow and the fast corner loaded, and
# the register that it picks is written out as an explicit -reference_pin.
# The model constraints keep neither port delays nor driving cells, because
# write_timing_model measures every arc from the port itself and would add a
# driving cell's delay to every arc.
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set source_mode [dict get {func func shift shift model func shift_model shift} $mode]
set model [expr {$mode in {model shift_model}}]
set source_sdc constraints/idd_slice_$source_mode.sdc
file mkdir $out

# REFERENCE REGISTERS
# {clock {pin name, corner arrivals, corner means}} from the project's own reading
set references {}
if {!$model} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corners {slow SS fast FF}
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach vt {LVT RVT} {
      foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
        SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $nldm/asap7sc7p5t_$lib
      }
    }
    read_liberty -corner $corner $nldm/fakeram_256x64.lib
  }
  read_db $::env(VIEWS_ODB)
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/idd_slice_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $source_sdc
  foreach entry [array names ::clock_arrival::chosen] {
    lassign [split $entry ,] clock label
    if {[dict exists $references $clock]} {
      error "$source_sdc: $clock has more than one reference register"
    }
    set pin $::clock_arrival::chosen($entry)
    # measure brings the arrivals up to date after the rest of the constraints.
    set means [lindex [::clock_arrival::measure $clock] 2]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    dict set references $clock [list $label $arrivals $means]
  }
}

proc picoseconds {corner_times} {
  set words {}
  dict for {corner time} $corner_times {
    lappend words [format "%s %.1f ps" $corner [expr {$time * 1e12}]]
  }
  return [join $words ", "]
}

# TRANSLATION
set sdc_in [open $source_sdc]
set lines [split [string trimright [read $sdc_in] \n] \n]
close $sdc_in

set body {}
set outside {}
set unwrap 0
foreach line $lines {
  # The flow's own switch and the comment on it go, the body stays.
  if {[regexp {^if \{!\[info exists ::idd_flow_scan_en_free\]\} \{$} $line]} {
    if {[string match "#*" [lindex $body end]]} {
      set body [lrange $body 0 end-1]
    }
    set unwrap 1
    continue
  }
  if {$unwrap && $line eq "\}"} {
    set unwrap 0
    continue
  }
  if {$unwrap} {
    set line [regsub {^  } $line ""]
  }

  if {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  }

  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    dict set outside $variable $clock
    if {$model} {
      continue
    }
    if {![dict exists $references $clock]} {
      error "$source_sdc: no reference register was picked for $clock"
    }
    lassign [dict get $references $clock] label arrivals means
    lappend body "# $clock budgets count from $label, the register nearest the mean arrival"
    lappend body "# at both corners: mean [picoseconds $means], this register [picoseconds $arrivals]."
    lappend body "set ${clock}_reference \[get_pins {$label}\]"
    continue
  }
  if {$model && [regexp {^(set_input_delay|set_output_delay|set_driving_cell) } $line]} {
    continue
  }
  foreach {variable clock} $outside {
    set line [string map [list "{*}\$$variable" "-clock $clock -reference_pin \$${clock}_reference"] $line]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}|::env|^\s*source } $line]} {
    error "$source_sdc: no stand-alone form for \"$line\""
  }
  lappend body $line
}
if {$unwrap} {
  error "$source_sdc: the scan enable block does not close"
}

# SHIFT MODEL RESETS
# The resets hold still during the shift and get no arcs in the shift model.
if {$mode eq "shift_model"} {
  lappend body "" "# RESETS IN THE MODEL"
  lappend body "# Both resets are held high during the shift and get no arcs."
  lappend body "set_false_path -from \$reset_inputs"
}

# Section titles left without a command go, and so do repeated blank lines.
set tidy {}
for {set i 0} {$i < [llength $body]} {incr i} {
  set line [lindex $body $i]
  if {$line eq "" && ([llength $tidy] == 0 || [regexp {^(# [A-Z][A-Z ]+)?$} [lindex $tidy end]])} {
    continue
  }
  if {[regexp {^# [A-Z][A-Z ]+$} $line]} {
    set next [lsearch -start [expr {$i + 1}] -not -exact $body ""]
    if {$next < 0 || [regexp {^# [A-Z][A-Z ]+$} [lindex $body $next]]} {
      continue
    }
  }
  lappend tidy $line
}
set body $tidy

# OUTPUT
set name idd_slice_$mode.sdc
set sdc_out [open $out/$name w]
puts $sdc_out "# Generated by flow/views_sdc.tcl from $source_sdc, do not edit."
if {$model} {
  puts $sdc_out "# Timing model constraints: no port delays and no driving cells."
} else {
  puts $sdc_out "# Port delays are the project's budgets, counted from the clock pin of the"
  puts $sdc_out "# register named below for each clock, on the final netlist and its SPEF."
}
puts $sdc_out ""
puts $sdc_out [join $body \n]
close $sdc_out
puts "views_sdc: wrote $out/$name"
