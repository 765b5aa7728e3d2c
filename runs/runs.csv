run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,slvt_pct,record
first_placement,detailed placement,-255.3,-1569289,not run,not routed,not routed,11199 cells after scan + 23876 macros,13.6,first_placement.rst
place_density_070,detailed placement,-254.7,-1603371,not run,not routed,not routed,,22.2,place_density.rst
place_density_067,detailed placement,-267.5,-1764224,not run,not routed,not routed,,22.0,place_density.rst
place_density_065,detailed placement,-273.3,-1749345,not run,not routed,not routed,,24.2,place_density.rst
place_density_063,detailed placement,-304.6,-2022874,not run,not routed,not routed,,22.4,place_density.rst
place_density_060,detailed placement,-308.0,-2071115,not run,not routed,not routed,,22.6,place_density.rst
rtl_timing_48,detailed placement,0.0,0.0,not run,not routed,not routed,93972 placed instances,13.2,fill_entries.rst
fill_entries_28,detailed placement,0.0,0.0,not run,not routed,not routed,65819 placed instances,13.7,fill_entries.rst
fill_entries_32,detailed placement,0.0,0.0,not run,not routed,not routed,71548 placed instances,13.4,fill_entries.rst
fill_entries_40,detailed placement,0.0,0.0,not run,not routed,not routed,82590 placed instances,14.3,fill_entries.rst
ci_3fcdade,detailed placement,-6.5,-78.9,not run,not routed,not routed,84978 placed instances,15.3,ci_3fcdade.rst
