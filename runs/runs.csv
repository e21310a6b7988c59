run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
synth-1,2026-12-20,d33510f,synthesis,,,,,,6199.4,"37,526 cells with D = 16, 6,323 registers; area includes the four macros (917 um2)"
place-1,2026-12-20,d33510f,detailed placement,53.6,0.0,6.5,,,6935,"func at the slow corner with ideal clocks; shift WNS +4888 ps; 41,590 instances with 1,826 taps; utilization 51.3%"
