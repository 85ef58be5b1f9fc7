run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
place_01,2026-12-23,ecd6417,placed,1.385,0.00,-0.683,290,,695053,32127
route_01,2026-12-23,c1cb9f1,signoff,1.366,0.00,-0.259,0,26,776384,41183
route_02,2026-12-24,b6909d6,signoff,1.276,0.00,0.105,0,0,777587,41387
route_03,2026-12-24,3851bbc,signoff,1.415,0.00,0.113,0,0,778140,41531
eco_01,2026-12-24,b3bb3c6,signoff,0.922,0.00,0.109,0,0,780638,41796
route_04,2026-12-24,910e757,signoff,1.396,0.00,0.107,0,0,783008,41428
eco_02,2026-12-24,910e757,signoff,1.244,0.00,0.104,0,0,786105,41745
eco_03,2026-12-24,8cfa613,signoff,1.164,0.00,0.107,0,0,786170,41754
eco_04,2026-12-24,3acd5a0,signoff,1.309,0.00,0.107,0,0,790204,42155
eco_05,2026-12-25,31cc954,signoff,1.018,0.00,0.108,0,0,791331,42240
place_frn6_01,2026-12-25,d6da90b,placed,1.380,0.00,-0.600,0,,869239,41337
route_frn6_01,2026-12-25,d6da90b,signoff,1.375,0.00,0.084,0,0,957898,51279
route_frn6_02,2026-12-25,a77ae0e,signoff,1.341,0.00,0.075,0,0,960505,52159
route_frn6_03,2026-12-25,a632f8e,signoff,1.375,0.00,0.106,0,0,973533,52515
route_frn6_04,2026-12-25,292d555,signoff,1.349,0.00,0.034,0,0,957247,51638
route_frn6_05,2026-12-25,9775ac5,signoff,1.377,0.00,0.070,0,0,957267,50687
fill_frn6_01,2026-12-25,902069a,finish,1.395,0.00,0.051,0,0,,
route_frn6_06,2026-12-26,35e06f0,signoff,1.346,0.00,0.088,0,0,967868,51811
eco_frn6_01,2026-12-26,3b779e8,signoff,1.346,0.00,0.088,0,0,967868,51811
route_05,2026-12-26,e9b17fa,signoff,1.504,0.00,0.104,0,0,787506,41530
eco_06_first,2026-12-26,2dfbab6,eco,1.300,0.00,0.090,0,9,,
eco_06,2026-12-26,e9b17fa,signoff,1.308,0.00,0.101,0,0,793076,42023
route_frn6_07,2026-12-26,e9b17fa,signoff,1.376,0.00,0.083,0,0,975988,52105
eco_frn6_02,2026-12-26,e9b17fa,signoff,1.376,0.00,0.083,0,0,975988,52105
