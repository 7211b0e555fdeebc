run,test,seed,period_ns,pclk_ns,phase,verdict,cycle,failure,seconds
7,"+test=config,seq_only,seq_only_live,repeated_line",101,1.0,10.0137,0.9115,FAIL,20768,"request for line 0000001daa804e0b skipped 1 candidates, first 0000003a5c7d130c stream 76",8.28
7,"+test=config,seq_only,seq_only_live,repeated_line",104,1.0,10.08,0.966,FAIL,20809,"request for line 000000240b264e0b skipped 2 candidates, first 00000042ce602c0e stream 49",5.48
7,"+test=config,seq_only,seq_only_live,repeated_line",106,1.0,10.0,0.9838,FAIL,20709,"request for line 0000002191f52e0b skipped 2 candidates, first 00000018f5cf8e21 stream 57",5.35
7,"+test=config,seq_only,seq_only_live,repeated_line",106,1.1111,9.95,0.0061,FAIL,19952,"request for line 0000002191f52e0b skipped 1 candidates, first 00000049b1d2b4aa stream 82",9.2
7,"+test=config,seq_only,seq_only_live,repeated_line",107,1.0,10.0,0.2505,FAIL,13829,a store was accepted while a new CTRL.seq_only was crossing to the core,8.86
7,"+test=config,seq_only,seq_only_live,repeated_line",108,1.1111,10.0,0.4694,FAIL,19970,"request for line 0000002cbf8fbe0b skipped 2 candidates, first 00000047bb1a2f25 stream 61",7.4
7,"+test=config,seq_only,seq_only_live,repeated_line",108,1.1111,10.08,0.6418,FAIL,20009,"request for line 0000002cbf8fbe0b skipped 1 candidates, first 0000000a504737d7 stream 222",10.89
7,"+test=config,seq_only,seq_only_live,repeated_line",111,1.0,10.08,0.3752,FAIL,20859,"request for line 0000001e496e0e0b skipped 1 candidates, first 000000215e9fa26d stream 137",9.88
7,"+test=config,seq_only,seq_only_live,repeated_line",112,1.0,9.95,0.9142,FAIL,20680,"request for line 000000082e141e0b skipped 1 candidates, first 00000047122f3520 stream 85",8.09
7,"+test=config,seq_only,seq_only_live,repeated_line",113,1.1111,10.0,0.0641,FAIL,19966,"request for line 0000000a2ffffe0b skipped 1 candidates, first 00000073451c9f63 stream 252",10.55
7,"+test=config,seq_only,seq_only_live,repeated_line",114,1.0,10.0137,0.3322,FAIL,20758,"request for line 0000003d0a606e0b skipped 1 candidates, first 00000033d6309e43 stream 249",10.6
7,"+test=config,seq_only,seq_only_live,repeated_line",115,1.1111,10.0,0.7043,FAIL,19995,"request for line 0000003df4a1ae0b skipped 1 candidates, first 00000061aeef9bda stream 238",10.52
7,"+test=config,seq_only,seq_only_live,repeated_line",116,1.1111,10.0,0.2416,FAIL,19939,"request for line 00000023dca5fe0b skipped 1 candidates, first 0000007495487433 stream 80",10.65
7,"+test=config,seq_only,seq_only_live,repeated_line",119,1.0,10.08,0.6294,FAIL,20821,"request for line 00000008eaafce0b skipped 1 candidates, first 0000001163d50958 stream 164",10.82
7,"+test=config,seq_only,seq_only_live,repeated_line",120,1.0,10.08,0.2058,FAIL,15703,a store was accepted while a new CTRL.seq_only was crossing to the core,10.32
7,"+test=config,seq_only,seq_only_live,repeated_line",125,1.1111,10.0,0.4279,FAIL,20005,"request for line 00000016fbff6e0b skipped 1 candidates, first 00000073541df91d stream 100",8.75
7,"+test=config,seq_only,seq_only_live,repeated_line",126,1.0,10.0,0.8986,FAIL,20695,"request for line 000000394aff7e0b skipped 1 candidates, first 0000003348a2fa96 stream 107",10.34
7,"+test=config,seq_only,seq_only_live,repeated_line",126,1.0,10.0137,0.9892,FAIL,20737,"request for line 000000394aff7e0b skipped 1 candidates, first 000000233a74178c stream 94",11.06
7,"+test=config,seq_only,seq_only_live,repeated_line",127,1.1111,10.08,0.0259,FAIL,20035,"request for line 0000001844027e0b skipped 1 candidates, first 0000007235955ce2 stream 242",9.69
7,"+test=config,seq_only,seq_only_live,repeated_line",129,1.1111,10.0,0.1265,FAIL,20013,"request for line 0000001e65518e0b skipped 1 candidates, first 00000029dd86d057 stream 193",12.25
7,"+test=config,seq_only,seq_only_live,repeated_line",131,1.1111,10.0,0.4673,FAIL,20003,"request for line 0000002c3eaf5e0b skipped 1 candidates, first 0000005a91a577d9 stream 223",8.81
7,"+test=config,seq_only,seq_only_live,repeated_line",133,1.1111,9.95,0.31,FAIL,19930,"request for line 00000039e4a12e0b skipped 1 candidates, first 000000246cd3825a stream 137",8.24
7,"+test=config,seq_only,seq_only_live,repeated_line",136,1.0,9.95,0.5329,FAIL,20665,"request for line 00000020966f6e0b skipped 1 candidates, first 0000002d2c7ac1d9 stream 134",9.8
7,"+test=config,seq_only,seq_only_live,repeated_line",137,1.0,10.0137,0.225,FAIL,20785,"request for line 00000015403ece0b skipped 1 candidates, first 00000060ac98972a stream 93",10.84
7,"+test=config,seq_only,seq_only_live,repeated_line",139,1.1111,9.95,0.0296,FAIL,19936,"request for line 0000002323b18e0b skipped 1 candidates, first 0000003483103364 stream 204",8.08
7,"+test=config,seq_only,seq_only_live,repeated_line",140,1.0,10.0,0.5391,FAIL,20767,"request for line 0000003aa3e91e0b skipped 1 candidates, first 00000063cd87994c stream 229",10.01
7,"+test=config,seq_only,seq_only_live,repeated_line",140,1.0,10.0137,0.563,FAIL,20781,"request for line 0000003aa3e91e0b skipped 1 candidates, first 000000533f9ddf30 stream 125",10.05
7,"+test=config,seq_only,seq_only_live,repeated_line",141,1.0,10.08,0.3503,FAIL,20820,"request for line 0000002c96f0fe0b skipped 1 candidates, first 000000782c6a9ddc stream 247",10.76
7,"+test=config,seq_only,seq_only_live,repeated_line",142,1.1111,10.0137,0.2518,FAIL,20006,"request for line 000000067b2eee0b skipped 1 candidates, first 00000037c14695e0 stream 215",8.81
7,"+test=config,seq_only,seq_only_live,repeated_line",144,1.1111,9.95,0.0429,FAIL,13159,"a store was accepted after the CTRL write had completed, before the new seq_only had crossed",6.08
7,"+test=config,seq_only,seq_only_live,repeated_line",145,1.0,10.08,0.9895,FAIL,20796,"request for line 0000000458811e0b skipped 1 candidates, first 00000047f0cab8a6 stream 98",8.77
7,"+test=config,seq_only,seq_only_live,repeated_line",145,1.1111,10.0137,0.7193,FAIL,15024,a store was accepted while a new CTRL.seq_only was crossing to the core,7.38
7,"+test=config,seq_only,seq_only_live,repeated_line",146,1.1111,10.0137,0.2889,FAIL,20040,"request for line 0000000991f5ce0b skipped 1 candidates, first 0000001b66d2bb8d stream 110",8.75
7,"+test=config,seq_only,seq_only_live,repeated_line",146,1.1111,10.08,0.5096,FAIL,19984,"request for line 0000000991f5ce0b skipped 1 candidates, first 0000005e4fffc46d stream 145",8.14
7,"+test=config,seq_only,seq_only_live,repeated_line",149,1.0,10.0137,0.8545,FAIL,20724,"request for line 0000002b207fbe0b skipped 1 candidates, first 0000006bcd129022 stream 65",8.44
7,"+test=config,seq_only,seq_only_live,repeated_line",153,1.0,10.08,0.4171,FAIL,20820,"request for line 000000312a115e0b skipped 1 candidates, first 000000600f59552e stream 85",12.11
7,"+test=config,seq_only,seq_only_live,repeated_line",154,1.1111,10.0,0.1358,FAIL,20005,"request for line 0000002be06a8e0b skipped 1 candidates, first 00000025bf435d1d stream 116",9.95
7,"+test=config,seq_only,seq_only_live,repeated_line",156,1.1111,10.0137,0.066,FAIL,20042,"request for line 00000012418f6e0b skipped 2 candidates, first 0000006246cb5fa0 stream 127",10.8
7,"+test=config,seq_only,seq_only_live,repeated_line",156,1.1111,10.08,0.5033,FAIL,20009,"request for line 00000012418f6e0b skipped 2 candidates, first 00000065d417b6db stream 219",6.45
7,"+test=config,seq_only,seq_only_live,repeated_line",160,1.1111,9.95,0.0513,FAIL,19912,"request for line 00000015a66a4e0b skipped 2 candidates, first 00000064db491ba9 stream 110",6.3
7,"+test=config,seq_only,seq_only_live,repeated_line",161,1.0,9.95,0.0314,FAIL,20722,"request for line 0000003c8e002e0b skipped 2 candidates, first 00000006ed2229e3 stream 166",10.09
7,"+test=config,seq_only,seq_only_live,repeated_line",162,1.0,10.0,0.7706,FAIL,20743,"request for line 000000167f5c3e0b skipped 1 candidates, first 0000002843c3dc14 stream 113",7.67
7,"+test=config,seq_only,seq_only_live,repeated_line",164,1.1111,9.95,0.9863,FAIL,19936,"request for line 000000317b262e0b skipped 1 candidates, first 0000000e7fd696d7 stream 218",7.38
9,+test=test_mode,113,1.0,10.08,0.4067,FAIL,6481,l2_req_valid 1 and snp_rsp_valid 0 at an edge in the core reset or within three edges after it,3.1
9,+test=test_mode,135,1.1111,9.95,0.8238,FAIL,6419,l2_req_valid 1 and snp_rsp_valid 1 at an edge in the core reset or within three edges after it,3.18
10,+test=test_mode,112,1.1111,9.95,0.4885,FAIL,6416,l2_req_valid 1 and snp_rsp_valid 1 at an edge in the core reset or within three edges after it,2.62
