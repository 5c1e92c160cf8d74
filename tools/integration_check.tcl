# Citrine-SRP integration sessions

set role $::env(INTEGRATION_ROLE)
set report [open $::env(INTEGRATION_REPORT) w]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Write each port's worst setup and hold slack
proc report_ports {report} {
  foreach port [get_ports *] {
    puts $report "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
}

# The block's abstract as a top level reads it
if {$role eq "lef"} {
  read_lef $tech_lef
  read_lef $::env(INTEGRATION_LEF)
  set master [[ord::get_db] findMaster $::env(INTEGRATION_CELL)]
  if {$master eq "NULL"} { error "integration_check: no macro $::env(INTEGRATION_CELL) in the abstract" }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $report "size [$master getName] [$master getType] [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $report [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
          [[$box getTechLayer] getName] [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
          [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $report [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($unit)}] \
      [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
  }
}

# The flat block: its netlist, its parasitics at the corner and its own constraints
if {$role eq "flat"} {
  set corner $::env(INTEGRATION_CORNER)
  read_lef $tech_lef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
  }
  read_verilog $::env(INTEGRATION_NETLIST)
  link_design $::env(INTEGRATION_CELL)
  read_spef $::env(INTEGRATION_SPEF)
  read_sdc $::env(INTEGRATION_SDC)
  report_ports $report

  # Clock arrival at each reference register, late and early
  foreach name $::env(INTEGRATION_REFERENCES) {
    set pin [get_pins $name]
    puts $report "reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
}

# The block as a cell of a test top: the technology LEF, the block's abstract and its timing model
if {$role eq "model"} {
  read_lef $tech_lef
  read_lef $::env(INTEGRATION_LEF)
  read_liberty $lib_dir/sky130_fd_sc_hd__$::env(INTEGRATION_CORNER).lib
  read_liberty $::env(INTEGRATION_LIBERTY)
  read_verilog $::env(INTEGRATION_TOP)
  link_design $::env(INTEGRATION_TOP_CELL)
  read_sdc $::env(INTEGRATION_SDC)
  report_ports $report
}

close $report
puts "integration_check: $role session done"
