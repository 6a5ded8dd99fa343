# ----------------------------------------------------------------------
# timing_record.tcl
# Worst paths by group, exceptions and clock skew
# ----------------------------------------------------------------------

source flow/settings.tcl

set signoff_out [setting_from_env SIGNOFF_OUT           build/signoff/$level]
set out_dir     [setting_from_env TIMING_RECORD_OUT     build/$level/timing_record]
set jobs        [setting_from_env TIMING_RECORD_JOBS    3]
set time_limit  [setting_from_env TIMING_RECORD_TIMEOUT 3600]
set report_file $signoff_out/report.json
set netlist     $signoff_out/layout/final.v

# Sign-off corner of each timing corner
set corner_names {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m40C
}

# Sessions: mode, corners loaded, and the order of parasitics and
# constraints. Sign-off reads the parasitics ahead of the constraints and
# loads one corner. The aged timing check loads two corners and reads the
# parasitics after the constraints, and the last two sessions take one of
# those steps at a time.
set sessions {
  func_slow     func   slow          parasitics_first
  func_fast     func   fast          parasitics_first
  shift_slow    shift  slow          parasitics_first
  shift_fast    shift  fast          parasitics_first
  aged_order    func   {slow fast}   constraints_first
  late_spef     func   slow          constraints_first
  two_corners   func   {slow fast}   parasitics_first
}

# Path groups by the RTL hierarchy: name, modes, kind, -from and -to
# objects. A data group takes register and macro checks, an output group
# the output ports, a reset group recovery and removal, and a crossing
# group the paths of one set_max_delay, which the constraints supply. In
# shift the reset pins reach the flip-flops directly, under the bound of
# the reset inputs, so reset release is a func group.
set path_groups {
  {bank read}           {func shift}  data    {cells {u_bank\[\d+\]\.u_mem\.u_macro}}  {cells {u_bank\[\d+\]\.dout_q.*}}
  {buffer read}         {func shift}  data    {cells {u_buf\[\d+\]\.u_mem\.u_macro}}   {}
  {sequencer}           {func shift}  data    {}  {cells {u_sequencer\..*}}
  {lane pipeline}       {func shift}  data    {}  {cells {u_lane\[\d+\]\..*}}
  {lane clock gates}    {func shift}  data    {}  {cells {u_lane_gate\[\d+\]\..*}}
  {crossbar}            {func shift}  data    {}  {cells {u_crossbar\..*}}
  {bank address}        {func shift}  data    {}  {pins  {u_bank\[\d+\]\.u_mem\.u_macro/B_.*}}
  {accumulate}          {func shift}  data    {}  {cells {u_bank\[\d+\]\.(hold_|add_|sum_|clip_seen).*}}
  {write-back}          {func shift}  data    {}  {pins  {u_bank\[\d+\]\.u_mem\.u_macro/A_.*}}
  {peak detector}       {func shift}  data    {}  {cells {u_peak\..*}}
  {loader}              {func shift}  data    {}  {cells {u_loader\..*}}
  {buffer write}        {func shift}  data    {}  {pins  {u_buf\[\d+\]\.u_mem\.u_macro/A_.*}}
  {configuration}       {func shift}  data    {}  {cells {u_cfg\..*}}
  {register handshake}  {func shift}  data    {}  {cells {u_reg_port\..*|u_reg_bridge\..*}}
  {reset release}       {func}        reset   {}  {}
  {s_* inputs}          {func shift}  data    {ports {s_valid|s_data.*}}  {}
  {s_* outputs}         {func shift}  output  {}  {ports {s_ready}}
  {d_* inputs}          {func shift}  data    {ports {d_ready}}  {}
  {d_* outputs}         {func shift}  output  {}  {ports {d_valid|d_data.*}}
  {r_* inputs}          {func shift}  data    {ports {r_req|r_write|r_addr.*|r_wdata.*}}  {}
  {r_* outputs}         {func shift}  output  {}  {ports {r_ack|r_rdata.*}}
  {scan inputs}         {func shift}  data    {ports {scan_in.*}}  {}
  {scan outputs}        {func shift}  output  {}  {ports {scan_out.*}}
}

# Commands that sign-off counts as timing exceptions
set exception_commands {
  set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_clock_groups
}

proc fail {message} {
  puts "timing_record: FAIL $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e10} {
    return "-"
  }
  return [format %+.3f $value]
}

# ----------------------------------------------------------------------
# Record: run the sessions, then gather and print
# ----------------------------------------------------------------------

if {![info exists ::env(TIMING_RECORD_SESSION)]} {
  package require json

  # --------------------------------------------------------------------
  # Sign-off run
  # --------------------------------------------------------------------

  foreach path [list $report_file $netlist] {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
  dict for {corner name} $corner_names {
    if {![file exists $signoff_out/parasitics/$name.spef]} {
      fail "missing $signoff_out/parasitics/$name.spef"
    }
  }
  set report [json::json2dict [read_text $report_file]]
  foreach key {verdict figures inputs} {
    if {![dict exists $report $key]} {
      fail "$report_file has no $key"
    }
  }
  set figures [dict get $report figures]
  foreach key {exceptions excepted_endpoints clock_skew_ns clock_latency_ns} {
    if {![dict exists $figures $key]} {
      fail "$report_file has no figure $key"
    }
  }

  # The view and the constraints are read from the project, so they must
  # be the files that the run read.
  set checked 0
  dict for {path digest} [dict get $report inputs] {
    if {![string match build/view/*.lib $path] && ![string match constraints/*.sdc $path]} {
      continue
    }
    if {![file exists $path]} {
      fail "$path, an input of the run, is missing"
    }
    set current [lindex [exec sha256sum $path] 0]
    if {$current ne $digest} {
      fail "$path differs from the file that the run read"
    }
    incr checked
  }
  if {$checked == 0} {
    fail "$report_file lists no view or constraints among its inputs"
  }

  file mkdir $out_dir
  foreach stale [glob -nocomplain $out_dir/*.result] {
    file delete $stale
  }

  # --------------------------------------------------------------------
  # Sessions
  # --------------------------------------------------------------------

  # Each session runs on one thread, and at most $jobs run at once.
  set waiting [lmap {name mode corners order} $sessions {set name}]
  set running {}
  set failed {}
  while {[llength $waiting] || [dict size $running]} {
    while {[llength $waiting] && [dict size $running] < $jobs} {
      set waiting [lassign $waiting session]
      set ::env(TIMING_RECORD_SESSION) $session
      set log [open $out_dir/$session.log w]
      set channel [open "|[list [info nameofexecutable] -no_init -threads 1 -exit [info script]] 2>@1" r]
      fconfigure $channel -blocking 0
      dict set running $session [list $channel $log [clock seconds]]
      unset ::env(TIMING_RECORD_SESSION)
    }
    after 2000
    dict for {session state} $running {
      lassign $state channel log begun
      puts -nonewline $log [read $channel]
      if {[eof $channel]} {
        fconfigure $channel -blocking 1
        set status [catch {close $channel}]
        close $log
        dict unset running $session
        puts [format "session %-12s %4d s  %s" $session [expr {[clock seconds] - $begun}] \
          [expr {$status ? "failed" : "done"}]]
        if {$status} {
          lappend failed $session
        }
      } elseif {[clock seconds] - $begun > $time_limit} {
        exec kill [pid $channel]
        catch {close $channel}
        close $log
        dict unset running $session
        puts "session $session stopped after $time_limit s"
        lappend failed $session
      }
    }
  }
  if {[llength $failed]} {
    fail "sessions [join $failed {, }] failed, see their logs in $out_dir"
  }

  # Every line of a result is a Tcl list, and the last one says complete.
  set results {}
  foreach {session mode corners order} $sessions {
    set path $out_dir/$session.result
    if {![file exists $path]} {
      fail "session $session wrote no $path"
    }
    set lines [split [string trim [read_text $path]] "\n"]
    if {[lindex $lines end] ne "complete"} {
      fail "session $session did not complete $path"
    }
    foreach line [lrange $lines 0 end-1] {
      if {![string is list $line] || [llength $line] < 2} {
        fail "unparsed line in $path: $line"
      }
      dict lappend results $session $line
    }
  }

  proc lines_of {session kind} {
    lmap line [dict get $::results $session] {
      if {[lindex $line 0] ne $kind} continue
      lrange $line 1 end
    }
  }

  set misses {}
  proc miss {message} {
    lappend ::misses $message
  }

  # Lines are printed one at a time, because the tool's console breaks up
  # a long write.
  set text {}
  proc out {line} {
    append ::text $line "\n"
    puts $line
  }

  out "Timing record of $signoff_out"
  out "  sign-off verdict [dict get $report verdict], report version [dict get $report version]"
  out "  netlist $netlist"
  out "  parasitics $signoff_out/parasitics, view $view_dir, constraints/<mode>.sdc ($checked inputs match the run)"
  out "  project checked out at [exec git rev-parse --short HEAD]"
  out ""

  # --------------------------------------------------------------------
  # Worst paths by group
  # --------------------------------------------------------------------

  set sides {
    func_slow   setup  {worst setup, func, slow_1p08V_125C}
    shift_slow  setup  {worst setup, shift, slow_1p08V_125C}
    func_fast   hold   {worst hold, func, fast_1p32V_m40C}
    shift_fast  hold   {worst hold, shift, fast_1p32V_m40C}
  }
  foreach {session side title} $sides {
    lassign [lindex [lines_of $session worst] 0] worst
    if {![string is double -strict $worst]} {
      fail "session $session recorded no worst slack"
    }
    set mode [lindex [split $session _] 0]
    set corner [dict get $corner_names [lindex [split $session _] 1]]
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
      fail "$report_file has no figure $key"
    }
    set recorded [dict get $figures $key]
    if {abs($worst - $recorded) > 0.0005} {
      miss "$session: worst $side [slack_text $worst] ns, sign-off recorded [slack_text $recorded] ns"
    }

    set width [tcl::mathfunc::max {*}[lmap line [lines_of $session group] {string length [lindex $line 0]}]]
    out "---- $title: [slack_text $worst] ns over every endpoint (sign-off [slack_text $recorded] ns)"
    out [format "%-*s %8s %5s  %-44s %-44s %s" $width group slack cells start end "largest stage, ns"]
    foreach line [lines_of $session group] {
      lassign $line name kind count ends
      if {$count == 0} {
        miss "$session: group $name matches no object"
        out [format "%-*s %8s %5s  no object matches the pattern" $width $name - -]
        continue
      }
      if {[llength $ends] == 0} {
        if {$side eq "hold" && $kind eq "crossing"} {
          out [format "%-*s %8s %5s  hold cut by set_false_path -hold" $width $name - -]
        } else {
          miss "$session: group $name matches no endpoint"
          out [format "%-*s %8s %5s  no endpoint" $width $name - -]
        }
        continue
      }
      foreach end $ends {
        lassign $end slack start finish role stage delay cells
        out [format "%-*s %8s %5d  %-44s %-44s %s %.3f" $width $name [slack_text $slack] $cells $start $finish $stage $delay]
        set name ""
      }
    }
    out ""
  }

  # --------------------------------------------------------------------
  # Exceptions
  # --------------------------------------------------------------------

  # The reason is the comment right above the exception, or after it on
  # its own line.
  proc reason {site} {
    lassign [split $site :] path line
    set lines [split [read_text $path] "\n"]
    set above {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
      set comment [string trim [lindex $lines $index]]
      if {![string match #* $comment]} {
        break
      }
      set above [linsert $above 0 [string trim [string trimleft $comment #]]]
    }
    if {[llength $above] == 0 && [regexp {;\s*#\s*(.*)$} [lindex $lines $line-1] -> after]} {
      lappend above $after
    }
    return [join $above " "]
  }

  set exceptions {}
  foreach session {func_slow shift_slow} {
    set mode [lindex [split $session _] 0]
    foreach line [lines_of $session exception] {
      lassign $line site command source count held
      dict set exceptions $site command $command
      dict set exceptions $site source $source
      dict set exceptions $site $mode $count
      if {$held ne "" && !$held} {
        miss "$mode: $command at $site leaves hold paths timed"
      }
    }
  }

  set total 0
  out "---- Timing exceptions: endpoints covered in each mode, and the reason written above each"
  out [format "%-20s %6s %6s  %s" constraint func shift command]
  dict for {site facts} $exceptions {
    set because [reason $site]
    if {[llength [split $because]] < 3} {
      miss "$site has no written reason"
    }
    set counts {}
    foreach mode {func shift} {
      if {[dict exists $facts $mode]} {
        lappend counts [dict get $facts $mode]
        incr total [dict get $facts $mode]
      } else {
        lappend counts -
      }
    }
    lassign [split $site :] path line
    out [format "%-20s %6s %6s  %s" [file tail $path]:$line {*}$counts [dict get $facts source]]
    out [format "%-35s %s" "" $because]
  }
  set recorded_exceptions [dict get $figures exceptions]
  set recorded_endpoints  [dict get $figures excepted_endpoints]
  out [format "%d exceptions covering %d endpoints; sign-off recorded %s and %s" \
    [dict size $exceptions] $total $recorded_exceptions $recorded_endpoints]
  if {[dict size $exceptions] != $recorded_exceptions} {
    miss "[dict size $exceptions] exceptions, sign-off recorded $recorded_exceptions"
  }
  if {$total != $recorded_endpoints} {
    miss "exceptions cover $total endpoints, sign-off recorded $recorded_endpoints"
  }
  out ""

  # --------------------------------------------------------------------
  # Clock skew
  # --------------------------------------------------------------------

  out "---- Clock arrival at the sinks, func, slow_1p08V_125C, late and mid-way between early and late"
  out [format "%-8s %-12s %6s %8s %8s %8s %8s %8s  %-40s %s" clock sinks count latest earliest spread "mid mean" "mid spread" "latest pin" "earliest pin"]
  set sink_lines [lines_of func_slow sinks]
  if {[llength $sink_lines] == 0} {
    fail "func_slow recorded no clock sinks"
  }
  foreach line $sink_lines {
    lassign $line clock class count latest latest_pin earliest earliest_pin mid_mean mid_spread
    out [format "%-8s %-12s %6d %8.3f %8.3f %8.3f %8.3f %8.3f  %-40s %s" $clock $class $count $latest $earliest \
      [expr {$latest - $earliest}] $mid_mean $mid_spread $latest_pin $earliest_pin]
  }
  out [format "sign-off recorded clock_latency_ns %.3f and clock_skew_ns %.3f" \
    [dict get $figures clock_latency_ns] [dict get $figures clock_skew_ns]]
  out ""
  out "Early clock of each bank: late arrival at the macro clock pins and at its 32 DOUT capture flip-flops"
  out [format "%-8s %8s %8s %8s %8s" bank A_CLK B_CLK capture early]
  foreach line [lines_of func_slow bank_clock] {
    lassign $line bank port_a port_b capture
    out [format "%-8s %8.3f %8.3f %8.3f %8.3f" $bank $port_a $port_b $capture [expr {$capture - $port_b}]]
  }
  out ""

  # --------------------------------------------------------------------
  # Aged timing against sign-off
  # --------------------------------------------------------------------

  out "---- Session order against sign-off, func, setup at slow_1p08V_125C"
  out [format "%-12s %-11s %-18s %8s %8s %8s %8s %8s  %s" session corners order worst "s_* in" "d_* out" "bank rd" "ref late" "clk reference pin"]
  set compared {}
  foreach {session mode corners order} $sessions {
    if {$mode ne "func" || "slow" ni $corners} {
      continue
    }
    set facts [dict create]
    foreach line [lines_of $session fact] {
      dict set facts [lindex $line 0] [lindex $line 1]
    }
    foreach key {worst s_inputs d_outputs bank_read reference reference_late derates uncertainty crpr} {
      if {![dict exists $facts $key]} {
        fail "session $session recorded no $key"
      }
    }
    dict set compared $session $facts
    out [format "%-12s %-11s %-18s %8s %8s %8s %8s %8.3f  %s" $session [join $corners +] $order \
      [slack_text [dict get $facts worst]] [slack_text [dict get $facts s_inputs]] [slack_text [dict get $facts d_outputs]] \
      [slack_text [dict get $facts bank_read]] [dict get $facts reference_late] [dict get $facts reference]]
  }
  foreach session [dict keys $compared] {
    foreach key {derates uncertainty crpr} {
      if {[dict get $compared $session $key] ne [dict get $compared func_slow $key]} {
        out "$session differs from sign-off's order in $key: [dict get $compared $session $key]"
      }
    }
  }
  out "derates in every session: [join [dict get $compared func_slow derates] {; }]"
  out "uncertainty in every session: [join [dict get $compared func_slow uncertainty] {; }]"
  out "reconvergence pessimism removal: [expr {[dict get $compared func_slow crpr] ? "on" : "off"}] in every session"
  foreach session {aged_order late_spef} {
    set before [lindex [lsearch -inline -index 0 [lines_of $session fact] mean_before_spef] 1]
    if {![string is double -strict $before]} {
      fail "session $session recorded no mean arrival before the parasitics"
    }
    set input_change [expr {[dict get $compared $session s_inputs] - [dict get $compared func_slow s_inputs]}]
    set reference_change [expr {[dict get $compared $session reference_late] - [dict get $compared func_slow reference_late]}]
    out [format "%s: mean clk arrival %.3f ns when the constraints were read, s_* inputs %+.3f ns and reference arrival %+.3f ns against sign-off's order" \
      $session $before $input_change $reference_change]
  }
  out ""

  # --------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------

  foreach message $misses {
    out "MISS  $message"
  }
  set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  out "TIMING RECORD $verdict"
  set handle [open $out_dir/timing_record.txt w]
  puts -nonewline $handle $text
  close $handle
  exit [expr {$verdict ne "PASS"}]
}

# ----------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------

set session $::env(TIMING_RECORD_SESSION)
set script_path [file normalize [info script]]
set index [lsearch -exact $sessions $session]
lassign [lrange $sessions $index+1 $index+3] mode corners order
set result [open $out_dir/$session.result w]
proc record {args} {
  puts $::result $args
  flush $::result
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  if {[llength $libs] != 3} {
    fail "expected three $corner Liberty files in $view_dir, found [llength $libs]"
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $design

proc read_parasitics {} {
  foreach corner $::corners {
    set spef $::signoff_out/parasitics/[dict get $::corner_names $corner].spef
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

if {$order eq "parasitics_first"} {
  read_parasitics
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Each exception is noted with the constraint line that made it.
set noted {}
proc note_exception {command operation} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] ne $::script_path} {
      lappend ::noted [list [dict get $frame file]:[dict get $frame line] [dict get $frame cmd] $command]
      return
    }
  }
  error "no constraint line found for $command"
}
foreach command $exception_commands {
  trace add execution $command enter note_exception
}

set ::clock_tree_built 1
source constraints/$mode.sdc
foreach command $exception_commands {
  trace remove execution $command enter note_exception
}
set_propagated_clock [all_clocks]

# The reference register of the port budgets is chosen when the
# constraints are read, so the mean arrival that chose it is noted before
# the parasitics come in.
if {$order eq "constraints_first"} {
  record fact mean_before_spef [mean_clock_arrival clk {*}[expr {[llength $corners] > 1 ? "slow" : ""}]]
}

# Sign-off reads the parasitics again after the constraints, because a
# port load set after them is timed wrongly until then.
read_parasitics

set written $out_dir/${session}_as_read.sdc
write_sdc -no_timestamp $written
set written_lines [split [read_text $written] "\n"]

# ----------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------

proc objects {spec} {
  if {[llength $spec] == 0} {
    return {}
  }
  lassign $spec type pattern
  return [get_$type -quiet -regexp $pattern]
}

proc path_args {from to} {
  set args {}
  if {[llength $from]} {
    lappend args -from $from
  }
  if {[llength $to]} {
    lappend args -to $to
  }
  return $args
}

# The -from and -to objects of an exception as the timer received them
proc exception_terms {command site} {
  set words [lassign $command name]
  set terms [dict create from {} to {} hold 0]
  switch $name {
    set_case_analysis {
      if {[llength $words] != 2} {
        fail "unparsed $name at $site"
      }
      return $terms
    }
    set_max_delay -
    set_false_path {}
    default {
      fail "no count for $name at $site"
    }
  }
  while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
      -from                 { set words [lassign $words from]; dict set terms from $from }
      -to                   { set words [lassign $words to]; dict set terms to $to }
      -hold                 { dict set terms hold 1 }
      -ignore_clock_latency {}
      default {
        if {$name ne "set_max_delay" || ![string is double -strict $word]} {
          fail "unparsed $name at $site: $word"
        }
      }
    }
  }
  return $terms
}

# The worst ends of one kind, one per endpoint
proc worst_ends {side kind from to count extra} {
  set ends [sta::find_timing_paths -path_delay $side {*}[path_args $from $to] {*}$extra \
    -unique_paths_to_endpoint -endpoint_path_count 1 -group_path_count [expr {$count * 5}]]
  set kept {}
  foreach end $ends {
    set role [$end check_role]
    set bound [$end is_path_delay]
    switch $kind {
      data     { set keep [expr {!$bound && $role in {setup hold}}] }
      output   { set keep [expr {!$bound && $role in {{output setup} {output hold}}}] }
      reset    { set keep [expr {!$bound && $role in {recovery removal}}] }
      crossing { set keep $bound }
      any      { set keep 1 }
      default  { error "unknown group kind $kind" }
    }
    if {$keep} {
      lappend kept [list [get_property $end slack] $end]
    }
  }
  return [lmap pair [lrange [lsort -real -index 0 $kept] 0 $count-1] {lindex $pair 1}]
}

# What a path end holds is read before any arrival query, because such a
# query can start a new search, which frees the path ends.
proc path_facts {end} {
  set points [get_property $end points]
  set pins [lmap point $points {get_property $point pin}]
  set start [lindex $pins 0]
  set clock_pin ""
  if {![$start is_top_level_port]} {
    set trace [[$end path] pins]
    set clock_pin [lindex $trace [expr {[lsearch -exact $trace $start] + 1}]]
  }
  dict create slack [get_property $end slack] role [$end check_role] \
    start [get_property $end startpoint] finish [get_property $end endpoint] \
    pins $pins arrivals [lmap point $points {get_property $point arrival}] clock_pin $clock_pin
}

# The stage that takes the most delay: the launch (clock to output or
# macro access), a cell arc or a net. An input port's external delay is
# the budget outside the block and is left out.
proc largest_stage {facts side} {
  set pins [dict get $facts pins]
  set arrivals [dict get $facts arrivals]
  set best 0.0
  set label "-"
  set cells 0
  set clock_pin [dict get $facts clock_pin]
  if {$clock_pin ne ""} {
    set clock_arrival [get_property $clock_pin arrival_${side}_rise]
    if {![string is double -strict $clock_arrival]} {
      fail "no clock arrival at [get_full_name $clock_pin]"
    }
    set start [lindex $pins 0]
    set best [expr {[lindex $arrivals 0] - $clock_arrival}]
    set label "[get_full_name [$start instance]] ([get_property [$start instance] ref_name]) launch"
  }
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set arc [expr {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"}]
    incr cells $arc
    set delay [expr {[lindex $arrivals $index] - [lindex $arrivals $index-1]}]
    if {$delay <= $best} {
      continue
    }
    set best $delay
    if {$arc} {
      set label "[get_full_name [$pin instance]] ([get_property [$pin instance] ref_name])"
    } else {
      set label "net [get_full_name [$pin net]]"
    }
  }
  return [list $label $best $cells]
}

# The worst path of a group in full, for a reader to check
proc report_path {title facts side} {
  set start [dict get $facts start]
  if {![$start is_top_level_port]} {
    set start [$start instance]
  }
  set handle [open $::path_report a]
  puts $handle "==== $title"
  close $handle
  report_checks -path_delay $side -from $start -to [dict get $facts finish] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $::path_report
}

set main_session [expr {$session in {func_slow func_fast shift_slow shift_fast}}]
set side [expr {"slow" in $corners ? "max" : "min"}]
set scene_args [expr {[llength $corners] > 1 ? {-corner slow} : {}}]

set path_report $out_dir/${session}_paths.rpt
file delete $path_report

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# Crossing groups come from the set_max_delay lines of the constraints.
set groups $path_groups
foreach entry $noted {
  lassign $entry site source command
  if {[lindex $command 0] ne "set_max_delay"} {
    continue
  }
  set names [regexp -all -inline {\$\w+} $source]
  set label "bound [string map {$ {}} [join [lrange $names 1 end] { to }]]"
  set terms [exception_terms $command $site]
  lappend groups $label $mode crossing [list given [dict get $terms from]] [list given [dict get $terms to]]
}

if {$main_session} {
  record worst [expr {$side eq "max" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
  foreach {name modes kind from_spec to_spec} $groups {
    if {$mode ni $modes} {
      continue
    }
    set from [expr {[lindex $from_spec 0] eq "given" ? [lindex $from_spec 1] : [objects $from_spec]}]
    set to   [expr {[lindex $to_spec 0]   eq "given" ? [lindex $to_spec 1]   : [objects $to_spec]}]
    set count [expr {[llength $from] + [llength $to]}]
    if {$kind eq "reset"} {
      set count 1
    }
    if {$count == 0} {
      record group $name $kind 0 {}
      continue
    }
    # A crossing group on hold takes every kind, so that a hold path left
    # between its objects shows.
    set search $kind
    if {$kind eq "crossing" && $side eq "min"} {
      set search any
    }
    set described {}
    foreach facts [lmap end [worst_ends $side $search $from $to 2 {}] {path_facts $end}] {
      lappend described [list [dict get $facts slack] [get_full_name [dict get $facts start]] \
        [get_full_name [dict get $facts finish]] [dict get $facts role] {*}[largest_stage $facts $side]]
      if {[llength $described] == 1} {
        report_path $name $facts $side
      }
    }
    record group $name $kind $count $described
  }
}

# ----------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------

# An exception covers each endpoint that has a timed path through its
# -from and -to objects. A case analysis covers none. A false path on
# hold must leave no hold path between the same objects.
if {$main_session && $side eq "max"} {
  foreach entry $noted {
    lassign $entry site source command
    set name [lindex $command 0]
    set terms [exception_terms $command $site]
    set count 0
    set held ""
    if {$name ne "set_case_analysis"} {
      set from [dict get $terms from]
      set to [dict get $terms to]
      set names {}
      foreach end [sta::find_timing_paths -path_delay max {*}[path_args $from $to] \
                     -unique_paths_to_endpoint -endpoint_path_count 1 -group_path_count 10000000] {
        dict set names [get_full_name [get_property $end endpoint]] 1
      }
      set count [dict size $names]
      if {[dict get $terms hold]} {
        set held [expr {[llength [sta::find_timing_paths -path_delay min {*}[path_args $from $to]]] == 0}]
      }
    }
    record exception $site $name [regsub -all {\s+} [string trim $source] " "] $count $held
  }
}

# ----------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------

# Late arrivals, as the clock report measures skew, and the mid-way
# point between early and late, from which the port budgets count.
proc sink_class {pin} {
  if {[get_property [$pin instance] ref_name] in [list $::bank_master $::buffer_master]} {
    return macro
  }
  return flop
}

if {$session eq "func_slow"} {
  foreach clock {clk reg_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      dict lappend arrivals [sink_class $pin] [list [get_full_name $pin] $late [expr {($late + $early) / 2}]]
    }
    set classes [list "every sink" [concat {*}[dict values $arrivals]]]
    foreach class {flop macro} title {flip-flops {macro pins}} {
      if {[dict exists $arrivals $class]} {
        lappend classes $title [dict get $arrivals $class]
      }
    }
    foreach {title sinks} $classes {
      set by_late [lsort -real -index 1 $sinks]
      set mids [lsort -real [lmap sink $sinks {lindex $sink 2}]]
      set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
      record sinks $clock $title [llength $sinks] \
        [lindex $by_late end 1] [lindex $by_late end 0] [lindex $by_late 0 1] [lindex $by_late 0 0] \
        $mean [expr {[lindex $mids end] - [lindex $mids 0]}]
    }
  }

  for {set bank 0} {$bank < 8} {incr bank} {
    set macro "u_bank\\\[$bank\\\]\\.u_mem\\.u_macro"
    set capture [get_pins -quiet -regexp "u_bank\\\[$bank\\\]\\.dout_q.*/CLK"]
    if {[llength $capture] != 32} {
      fail "bank $bank has [llength $capture] DOUT capture clock pins, not 32"
    }
    set lates [lmap pin $capture {get_property $pin arrival_max_rise}]
    record bank_clock $bank [get_property [get_pins -regexp $macro/A_CLK] arrival_max_rise] \
      [get_property [get_pins -regexp $macro/B_CLK] arrival_max_rise] \
      [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  }
}

# ----------------------------------------------------------------------
# Facts for the comparison with the aged timing check
# ----------------------------------------------------------------------

if {$mode eq "func" && "slow" in $corners} {
  record fact worst [sta::worst_slack -max {*}$scene_args]
  foreach {key name} {s_inputs {s_* inputs} d_outputs {d_* outputs} bank_read {bank read}} {
    set index [lsearch -exact $path_groups $name]
    lassign [lrange $path_groups $index+2 $index+4] kind from_spec to_spec
    set ends [worst_ends max $kind [objects $from_spec] [objects $to_spec] 1 $scene_args]
    if {[llength $ends] == 0} {
      fail "no $name path"
    }
    record fact $key [get_property [lindex $ends 0] slack]
  }

  set reference ""
  foreach line $written_lines {
    if {[regexp {^set_input_delay .*-max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{s_valid\}\]} $line -> reference]} {
      break
    }
  }
  if {$reference eq ""} {
    fail "no reference pin on the s_valid input delay in $written"
  }
  record fact reference $reference
  record fact reference_late [get_property [get_pins $reference] arrival_max_rise]
  record fact derates [lmap line [lsearch -all -inline -regexp $written_lines {^set_timing_derate}] {string trim $line}]
  record fact uncertainty [lmap line [lsearch -all -inline -regexp $written_lines {^set_clock_uncertainty}] {string trim $line}]
  record fact crpr [sta::crpr_enabled]
}

record complete
close $result
