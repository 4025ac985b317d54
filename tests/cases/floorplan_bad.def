# A placed layout that breaks the floorplan and scan targets: a square die, a staging macro
# turned R180 without a facing twin, dm_valid on the east edge, a flop in the table channel,
# and one short chain that leaves a scan flop out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 198650 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - stage_low fakeram7_64x256 + FIXED ( 40000 60000 ) FN ;
    - stage_high fakeram7_64x256 + FIXED ( 100000 60000 ) E ;
    - bank_west fakeram_256x128 + FIXED ( 150000 1080 ) FN ;
    - bank_east fakeram_256x128 + FIXED ( 176720 1080 ) N ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - chain_second SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - left_out SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - in_channel SDFHx1_ASAP7_75t_R + PLACED ( 170000 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 100000 0 ) N ;
    - dm_valid + NET dm_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 200000 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 99000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 101000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) ( left_out CLK ) ( in_channel CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - first_q ( chain_first QN ) ( chain_second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_second QN ) + USE SIGNAL ;
END NETS
END DESIGN
