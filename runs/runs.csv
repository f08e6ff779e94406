run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
floorplan 48 entries,place,-0.160,-86.913,-,-,-,14181,floorplan.rst
floorplan 48 entries,cts,-0.365,-230.490,-0.040,GRT-0232 in repair,-,15395,floorplan.rst
floorplan 40 entries,place,0.020,0.000,-,-,-,13119,floorplan.rst
first synthesis 40 entries,synth,0.091,0.000,-,-,-,12822,synthesis.rst
rtl timing 48 entries,place,0.039,0.000,-,-,-,-,rtl_timing.rst
rtl timing 40 entries,place,0.065,0.000,-,-,-,-,rtl_timing.rst
cts global route 40 entries,grt,0.003,0.000,-0.006,0,-,-,cts_global_route.rst
first routed layout (run 4),signoff,-3.135,-,-0.199,0,0,9638,first_signoff.rst
repair margins and test-mode exceptions (run 5),signoff,0.026,-,0.004,0,0,9724,first_signoff.rst
final routed layout (run 6),signoff,0.016,-,0.002,0,0,9728,first_signoff.rst
placement trial: region over the long leg,place,-,-,-,-,-,-,placement_by_data_flow.rst
placement trial: miss queue seeded,place,0.084,0.000,-,-,-,13126,placement_by_data_flow.rst
placement trial: miss queue and lookup seeded,place,0.022,0.000,-,-,-,-,placement_by_data_flow.rst
placement trial: miss queue held FIRM,place,-,-,-,-,-,-,placement_by_data_flow.rst
placement trial: miss queue seeded with ports grouped,place,0.019,0.000,-,-,-,13126,placement_by_data_flow.rst
placement trial: miss queue seeded at density penalty 1e-3,place,0.064,0.000,-,-,-,13134,placement_by_data_flow.rst
run 7: placement by data flow and balanced clock tree,route,0.007,0.000,-,0,0,-,closure.rst
run 8: wide clock leaves split,signoff,0.001,-,0.005,0,0,9969,closure.rst
run 9a: leaf copies across macros (routed ECO failed DRT-1231),route,0.012,0.000,0.008,0,0,-,closure.rst
run 9 (release 1.0),signoff,-0.012,-0.017,0.008,0,2,9979,release_1_0.rst
run 10: routed ECO on run 9 (release 1.1),signoff,0.013,0.000,0.008,0,0,9980,release_1_1.rst
run 11a: walk response ECO with the layout held (RSZ-3006 in repair),eco repair,-3.374,-,0.008,-,-,-,walk_error_eco.rst
run 11b: walk response ECO with footprint-matched repair (DPL-0033 on resized cells),eco legalization,-3.266,-,0.008,-,-,-,walk_error_eco.rst
run 11c: walk response ECO routed (wrong one-gate fixes; gatesim and equiv fail),signoff,-0.008,-0.015,0.008,0,0,9992,walk_error_eco.rst
run 12a: walk response ECO in the release clone (setup miss on the WALK_FAULTS event),route,-0.017,-0.017,-,0,0,-,walk_error_eco.rst
run 12: walk response ECO on release 1.1 (release 1.2),signoff,0.014,0.000,0.008,0,0,9991,release_1_2.rst
run 13 gap: release 1.2 routed at 1.111 ns,signoff,-0.080,-6.503,0.008,0,-,-,speed_grade_900.rst
run 13 gap: release 1.1 placed at 1.111 ns,place,-0.015,-0.015,-,-,-,-,speed_grade_900.rst
run 13a: grade placed (swap judged stale parasitics),place,0.086,0.000,-,-,-,13165,speed_grade_900.rst
run 13b: grade placed,place,0.102,0.000,-,-,-,13165,speed_grade_900.rst
run 13b: grade after the tree,cts,0.037,0.000,0.011,-,-,-,speed_grade_900.rst
run 13b: grade at global route,grt,0.029,0.000,0.012,0,-,-,speed_grade_900.rst
run 13b: grade after its routed ECO (bench directed open),signoff,0.020,0.000,0.004,0,0,10038,speed_grade_900.rst
run 14: release 1.1's layout rebuilt (release 1.3),signoff,0.013,0.000,0.008,0,0,9980,release_1_3.rst
run 14: release 1.2's layout rebuilt without access-pin list (release 1.3),signoff,0.013,0.000,0.008,0,0,9991,release_1_3.rst
run 14: grade after its routed ECO (release 1.3; bench directed open),signoff,0.020,0.000,0.004,0,0,10038,release_1_3.rst
run 15: 830 MHz product placed (release 1.4),place,0.101,0.000,-,-,-,13155,release_1_4.rst
run 15: 830 MHz product after the tree,cts,0.074,0.000,0.009,-,-,-,release_1_4.rst
run 15: 830 MHz product at global route,grt,0.012,0.000,0.015,0,-,-,release_1_4.rst
run 15: 830 MHz product after its routed ECO (release 1.4),signoff,0.019,0.000,0.002,0,0,10053,release_1_4.rst
run 15: grade placed (release 1.4),place,0.100,0.000,-,-,-,13184,release_1_4.rst
run 15: grade after the tree,cts,0.062,0.000,0.009,-,-,-,release_1_4.rst
run 15: grade at global route,grt,0.012,0.000,0.015,0,-,-,release_1_4.rst
run 15: grade after its routed ECO (release 1.4; bench directed open),signoff,0.024,0.000,0.001,0,0,10077,release_1_4.rst
