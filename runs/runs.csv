run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,note
trial-2lanes,2026-12-19,256fa1a (TONE_LANES=2 in the working tree),place_detail,16.8,0,,,,,104829,synthesized 99380 cells; hold and routing not run
trial-1lane,2026-12-19,256fa1a,place_detail,-127.8,-22492,,,,,93454,synthesized 87963 cells; outline still from the two-lane synthesis
