run,rtl,lanes,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,placement_overflow,drc,cells,cell_area_um2,record
grid-1,scratch netlist,4,floorplan failed (pin width),,,,,,,,floorplan-grid.rst
grid-2,scratch netlist,4,floorplan failed (macro overlap),,,,,,,,floorplan-grid.rst
grid-3,scratch netlist,4,floorplan failed (grid channels),,,,,,,,floorplan-grid.rst
grid-4,scratch netlist,4,place,-207.3,-284.7,2.8,0.100,not routed,57396,9167.8,floorplan-grid.rst
grid-5,scratch netlist,4,place,37.6,0.0,-11.0,0.100,not routed,57292,9141.5,floorplan-grid.rst
synth-4,d2c9521,4,synth,,,,,,104161,15522.3,first-synthesis.rst
synth-3,d2c9521,3,synth,,,,,,98431,14759.8,first-synthesis.rst
synth-5,d2c9521,5,synth,,,,,,106589,16056.1,first-synthesis.rst
place-1,units before d2c9521,4,place,-32.8,-68.6,15.4,0.098,not routed,117735,18270.1,first-placement.rst
place-2,units before d2c9521,4,place,-46.2,-508.6,15.8,0.099,not routed,118501,18387.8,first-placement.rst
place-3,d2c9521,4,place,-20.3,-38.9,27.9,0.099,not routed,118759,18392.5,first-placement.rst
place-4,d2c9521,4,place and timing repair,53.9,0.0,25.0,0.099,not routed,118108,18281.1,first-placement.rst (used barred cells)
place-lanes3,d2c9521,3,place and timing repair,54.8,0.0,14.6,0.099,not routed,110548,17376.1,first-synthesis.rst (used barred cells)
place-lanes5,d2c9521,5,place and timing repair,35.2,0.0,23.9,0.099,not routed,120493,18808.5,first-synthesis.rst (used barred cells)
place-5,d2c9521,4,place and timing repair,35.5,0.0,12.7,0.099,not routed,118001,18537.3,first-placement.rst (used barred cells)
cts-trial,d2c9521,4,clock tree (trial; outside make),39.1,0.0,9.1,0.099,not routed,119609,18778.7,first-placement.rst (used barred cells)
place-6,d2c9521,4,place and timing repair,60.9,0.0,12.7,0.099,not routed,118634,18782.6,first-placement.rst
place-lanes3b,d2c9521,3,place and timing repair,60.1,0.0,19.3,0.099,not routed,110691,17418.7,first-synthesis.rst
place-lanes5b,d2c9521,5,place and timing repair,39.6,0.0,37.8,0.099,not routed,120782,18998.7,first-synthesis.rst
