run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
layout_strip_pdn,strip,pdn,,,,,,
layout_strip_place,strip,place,0.50,0.00,-0.55,0.149,,497441
layout_strip_route,strip,grt,0.23,0.00,0.09,8479,,522950
layout_strip_route,strip,final,0.34,0.00,0.08,27,0,530618
layout_strip_signoff,strip,signoff,-2.46,-31.63,0.01,,0,528375
layout_strip_signoff,strip,signoff,0.24,0.00,0.07,27,0,530618
layout_strip_signoff,strip,final,0.26,0.00,0.05,23,0,530538
layout_strip_signoff,strip,signoff,0.15,0.00,0.02,23,0,530538
layout_top_route,top,grt,,,,failed,,
layout_top_route,top,final,0.42,0.00,0.07,663,0,629385
layout_top_route,top,signoff,0.03,0.00,0.05,663,0,629385
flat_timing,top,flat,0.259,0.000,0.052,,,
layout_rebuild_e1dd580,strip,final,0.259,0.000,0.052,23,0,530523
layout_rebuild_e1dd580,top,final,0.420,0.000,0.074,1559,0,634703
layout_top_reset_bound,top,grt,-0.374,-2.337,0.076,1248,,635165
layout_top_reset,top,grt,0.014,0.000,0.101,1048,,636513
layout_top_reset,top,final,0.462,0.000,0.061,1048,0,637480
flat_timing_reset,top,flat,0.259,0.000,0.015,,,
signoff_strip_record,strip,signoff,0.154,0.000,0.023,,0,530538
signoff_top_reset,top,signoff,0.093,0.000,0.043,,2,637480
layout_top_eco,top,final,0.461,0.000,0.045,1048,0,637497
signoff_top_eco,top,signoff,0.096,0.000,0.032,,0,637497
release_make_signoff,both,signoff,0.096,0.000,0.032,,0,637497
layout_top_groups,top,grt,-0.306,-0.56,0.101,522,,633224
layout_top_groups,top,final,0.455,0.000,0.055,,0,633739
signoff_top_groups,top,signoff,0.178,0.000,0.030,,0,633739
release_1_0,both,signoff,0.178,0.000,0.030,,0,633739
eco_bgr,bgr,edit,-0.050,-0.068,0.100,,,
eco_bgr,bgr,final,0.444,0.000,0.055,,0,635221
signoff_bgr,bgr,signoff,0.178,0.000,0.030,,0,635221
release_1_1,both,signoff,0.178,0.000,0.030,,0,635221
grade_140_strip,strip140,place,0.400,0.000,-0.583,,,511343
grade_140_strip,strip140,grt,0.333,0.000,0.178,,,531187
grade_140_strip,strip140,final,0.369,0.000,0.195,,,531420
signoff_strip140_record,strip140,signoff,0.249,0.000,0.081,,,531420
grade_140_top,top140,place,-0.465,-22.515,-0.632,,,637569
grade_140_top,top140,grt,0.054,0.000,0.240,,,649884
grade_140_top,top140,final,0.268,0.000,0.170,,,651422
signoff_top140_record_failed,top140,signoff,0.032,0.000,0.060,,,651422
grade_140_top_bands,top140,grt,0.054,0.000,0.240,,,649884
grade_140_top_bands,top140,final,0.383,0.000,0.161,,0,651132
signoff_top140_record_nodrc,top140,signoff,0.263,0.000,0.047,,,651132
signoff_top140_record,top140,signoff,0.263,0.000,0.047,,0,651132
grade_140_top_supply_pins,top140,final,0.383,0.000,0.161,,0,651132
signoff_top140_supply_pins_record,top140,signoff,0.263,0.000,0.047,,0,651132
signoff_top140id_record,top140id,signoff,0.263,0.000,0.047,,0,651132
release_1v3,top140id,signoff,0.263,0.000,0.047,,0,651132
release_1v3_1_first_layout,top140repair,final,0.305,0.000,0.091,,0,
release_1v3_1,top140repair,place,-0.463,-22.252,-0.626,,,632961
release_1v3_1,top140repair,cts,0.302,0.000,0.101,,,634911
release_1v3_1,top140repair,grt,-0.673,-4.075,0.100,605,,647255
release_1v3_1,top140repair,final,0.326,0.000,0.060,,0,648483
signoff_top140repair_record,top140repair,signoff,0.108,0.000,0.033,,0,648483
release_1v3_1,top140repair,signoff,0.108,0.000,0.033,,0,648483
release_1v3_2,top140repair,cts,0.199,0.000,0.100,,,644130
release_1v3_2,top140repair,final,0.259,0.000,0.067,,0,657542
signoff_top140repair_record_1v3_2,top140repair,signoff,0.126,0.000,0.043,,0,657542
release_1v3_2,top140repair,signoff,0.126,0.000,0.043,,0,657542
sram_gap,strip,final,0.478,0.000,0.071,,0,529632
sram_gap,top,final,0.272,0.000,0.075,,0,648361
sram_gap,bgr,final,0.270,0.000,0.074,,0,649800
sram_gap,strip140,final,0.333,0.000,0.062,,0,531692
sram_gap,top140,final,0.347,0.000,0.086,,0,655283
sram_gap,top140id,final,-0.079,-0.079,0.086,,0,655283
sram_gap,top140repair,final,0.396,0.000,0.060,,0,650361
sram_gap,strip140lp,final,0.326,0.000,0.074,,0,531639
sram_gap,top140lp,final,0.265,0.000,0.083,,0,618857
sram_gap_record,strip,signoff,0.288,0.000,0.070,,0,529632
sram_gap_record,top,signoff,0.064,0.000,0.064,,0,648361
sram_gap_record,strip140,signoff,0.219,0.000,0.045,,0,531692
sram_gap_record,top140,signoff,0.261,0.000,0.055,,0,655283
sram_gap_record,top140repair,signoff,0.114,0.000,0.038,,0,650361
sram_gap_record,strip140lp,signoff,0.231,0.000,0.066,,0,531639
sram_gap_record,top140id,signoff,-0.517,-0.517,0.055,,0,655283
sram_gap_record,bgr,signoff,0.063,0.000,0.064,,0,649800
sram_gap_record,top140lp,signoff,0.119,0.000,0.060,,0,618857
sram_gap_signoff,strip,final,0.309,0.000,0.081,,0,530462
sram_gap_signoff,top,final,0.325,0.000,0.061,,0,642216
sram_gap_signoff,bgr,final,0.326,0.000,0.067,,0,643539
sram_gap_signoff,strip140,final,0.329,0.000,0.051,,0,533524
sram_gap_signoff,top140,final,0.208,0.000,0.076,,0,649348
sram_gap_signoff,top140id,final,0.094,0.000,0.076,,0,649348
sram_gap_signoff,top140repair,final,0.333,0.000,0.064,,0,659253
sram_gap_signoff,strip140lp,final,0.315,0.000,0.066,,0,530699
sram_gap_signoff,top140lp,final,0.300,0.000,0.086,,1,621131
sram_gap_signoff_record,strip,signoff,0.090,0.000,0.075,,0,530462
sram_gap_signoff_record,top,signoff,0.179,0.000,0.024,,0,642216
sram_gap_signoff_record,bgr,signoff,0.179,0.000,0.029,,0,643539
sram_gap_signoff_record,strip140,signoff,0.184,0.000,0.030,,0,533524
sram_gap_signoff_record,top140,signoff,0.019,0.000,0.059,,0,649348
sram_gap_signoff_record,top140id,signoff,-0.016,-0.016,0.059,,0,649348
sram_gap_signoff_record,top140repair,signoff,0.251,0.000,0.039,,0,659253
sram_gap_signoff_record,strip140lp,signoff,0.228,0.000,0.034,,0,530699
sram_gap_signoff_record,top140lp,signoff,0.182,0.000,0.060,,0,621131
