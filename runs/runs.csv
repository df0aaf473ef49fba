run,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
r01_standin,placement,func,33.5,0.0,15.0,0.099,,8049,none (stand-in netlist)
r02_first_synthesis,synthesis,func,2,,,,,12818,6260f83
r03_first_placement,placement,func,35.4,0.0,15.1,0.0995,,16318,6260f83
r03_first_placement,placement,shift,6051.6,0.0,5.2,0.0995,,16318,6260f83
r04_check_bad_input,placement check,,,,,,,,e362f24
r05_band_fences,placement,func,-128.3,-413.5,15.0,0.1006,,,e362f24
r05_band_fences,placement,func,42.1,0.0,15.0,0.1006,,,e362f24
r06_gated_dividers,placement,func,43.1,0.0,15.0,0.091,,16792,e362f24
r06_gated_dividers,placement,shift,4708.5,0.0,15.0,0.091,,16792,e362f24
r07_scan_and_own_checks,placement (stitched chains),func,-1849.8,-53973.6,,,,,ec594eb
r07_channel_widths,global route,func,51.8,0.0,15.1,7069,,16343,bb58ec7
r07_channel_widths,global route,shift,3036.5,0.0,3.0,7069,,16343,bb58ec7
