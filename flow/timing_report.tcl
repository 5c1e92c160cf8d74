# Citrine-SRP timing summary

proc timing_report {file} {
  set handle [open $file w]
  foreach corner [sta::scenes] {
    foreach clock {clk_fe clk_core scan_clk} {
      foreach side {max min} {
        set worst ""
        set total 0.0
        set count 0
        foreach path_end [find_timing_paths -path_group $clock -path_delay $side -scenes $corner \
                            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
          set slack [sta::time_sta_ui [$path_end slack]]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
          if {$slack < 0} { set total [expr {$total + $slack}]; incr count }
        }
        if {$worst eq ""} {
          set line [format "timing: %-5s %-8s %s no paths" $corner $clock [expr {$side eq "max" ? "setup" : "hold "}]]
        } else {
          set line [format "timing: %-5s %-8s %s WNS %8.3f TNS %10.3f failing %d" $corner $clock \
            [expr {$side eq "max" ? "setup" : "hold "}] $worst $total $count]
        }
        puts $line
        puts $handle $line
      }
    }
  }
  close $handle
}
