# Citrine-SRP views

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_view_dir/$master.lef
}

# Load the slow corner, and the fast one where a stage repairs hold
# The memories have a typical view only, which serves both corners under the SDC's derate.
if {[info exists view_corners] && [llength $view_corners] > 1} {
  define_corners {*}$view_corners
  foreach corner $view_corners {
    read_liberty -corner $corner [expr {$corner eq "slow" ? $lib_slow : $lib_fast}]
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_view_dir/$master.lib
    }
  }
} else {
  read_liberty $lib_slow
  foreach master $sram_masters {
    read_liberty $sram_view_dir/$master.lib
  }
}
