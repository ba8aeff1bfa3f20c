run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
layout-01,2026-12-21,2fd58f3,cts,-38.1,-38.1,9.9,0,,39870,7951,"first netlist without the register block; hold margin 10 ps; 5151 hold buffers; worst path sch_rst_n to dfi_cs_p0"
layout-02,2026-12-21,4a74ff3,cts,-38.2,-38.2,5.8,,,38781,7859,"hold margin 5 ps; 4062 hold buffers; setup unchanged"
layout-03,2026-12-21,8e6dcd5,final,-21.7,-21.7,4.4,1,0,39251,7898,"first netlist routed; M8/M9 strap spacing 1.0 um cleared 12 router markers; worst register path in the issue loop +81 ps"
