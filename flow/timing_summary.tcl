proc timing_summary {stage} {
  set lines {}
  foreach scene $::timing_scenes {
    foreach {check side} {setup max hold min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $side -scenes $scene \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [sta::time_sta_ui [$path slack]]
        set total [expr {$total + $slack}]
        incr failing
      }
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst [format %.1f $slack]
        }
      }
      lappend lines [format "%-6s %-8s %-5s worst %8s ps  total %10.1f ps  failing %d" \
        $stage $scene $check $worst $total $failing]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}
