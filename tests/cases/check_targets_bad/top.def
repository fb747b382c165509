VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plover_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 340000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3663 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 338650 FS DO 3663 BY 1 STEP 54 0 ;

COMPONENTS 13 ;
- u_lane0 plover_lane + FIXED ( 5184 263050 ) N ;
- u_lane1 plover_lane + FIXED ( 5184 181780 ) N ;
- u_lane2 plover_lane + FIXED ( 5184 85910 ) N ;
- u_lane3 plover_lane + FIXED ( 5184 4640 ) N ;
- u_stream.u_fifo0.u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 161568 263050 ) FN ;
- u_stream.u_fifo0.u_sram_high.u_macro fakeregfile_128x64 + FIXED ( 161568 296800 ) FN ;
- u_stream.u_fifo1.u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 161568 181780 ) FN ;
- u_stream.u_fifo1.u_sram_high.u_macro fakeregfile_128x64 + FIXED ( 161568 215530 ) FN ;
- u_stream.u_fifo2.u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 161568 85910 ) N ;
- u_stream.u_fifo2.u_sram_high.u_macro fakeregfile_128x64 + FIXED ( 161568 119660 ) FN ;
- u_stream.u_fifo3.u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 161568 4640 ) FN ;
- u_stream.u_fifo3.u_sram_high.u_macro fakeregfile_128x64 + FIXED ( 161568 38390 ) FN ;
- stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 158004 200070 ) N ;
END COMPONENTS

PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 200000 170004 ) N ;
- lane_hs0[0] + NET lane_hs0[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 300972 ) N ;
- lane_hs2[0] + NET lane_hs2[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 200000 124020 ) N ;
- scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 200000 150036 ) N ;
- scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 200000 150996 ) N ;
END PINS

NETS 5 ;
- core_clk ( PIN core_clk ) ;
- lane_hs0[0] ( PIN lane_hs0[0] ) ( u_lane0 hs[0] ) ;
- lane_hs2[0] ( PIN lane_hs2[0] ) ( u_lane2 hs[0] ) ;
- scan_in[64] ( PIN scan_in[64] ) ;
- scan_out[64] ( PIN scan_out[64] ) ;
END NETS

END DESIGN
