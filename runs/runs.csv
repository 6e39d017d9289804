run,commit,stage,clock,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,d38f784,synth,,,,,,,1844068,MRC_LANES=1: 61011 logic cells; MRC_LANES=2: 78388 (cells and macros area)
