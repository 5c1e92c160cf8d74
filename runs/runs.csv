run,date,commit,stage_reached,wns_clk_core_ns,wns_clk_fe_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
synth-1,2026-12-23,85e9e96,synthesis,2.734,0.987,0.000,0.123,,,472496,57655,runs/synth-1.rst
place-1,2026-12-23,85e9e96,global and detailed placement,0.202,-2.932,-34.737,0.090,0.0998 (placement density),,,57655 before repair,runs/place-1.rst
cts-trial-1,2026-12-23,85e9e96,trial clock tree,,,,,,,,,runs/cts-trial-1.rst
place-2,2026-12-23,fbfd37d,global and detailed placement,0.596,-0.854,-4.267,0.090,"GR: H 4,145 / V 3,441",,469943 before scan,68021 after repair,runs/place-2.rst
cts-trial-2,2026-12-23,fbfd37d,trial clock tree,,,,,,,,,runs/cts-trial-2.rst
place-3,2026-12-23,80a456a,global and detailed placement (clean checkout),-0.070,-0.562,-1.777,0.090,,,470529 before scan,57433 after synthesis,runs/place-3.rst
mutants-1,2026-12-23,8316aae,mutation check,,,,,,,,,runs/mutants-1.rst
place-4,2026-12-23,2d04dd0,global and detailed placement,0.567,-0.774,-1.780,0.089,,,,,runs/place-4.rst
mutants-2,2026-12-23,07fa956,mutation check,,,,,,,,,runs/mutants-2.rst
