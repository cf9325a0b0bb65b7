# Partition of one row that holds a single inverter, far below the utilization band
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qdrc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- u_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 56 ;
- scan_in[0] + NET chain0 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET chain0 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[1] + NET chain1 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[1] + NET chain1 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[2] + NET chain2 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[2] + NET chain2 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[3] + NET chain3 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[3] + NET chain3 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[4] + NET chain4 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[4] + NET chain4 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[5] + NET chain5 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[5] + NET chain5 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[6] + NET chain6 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[6] + NET chain6 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[7] + NET chain7 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[7] + NET chain7 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[8] + NET chain8 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[8] + NET chain8 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[9] + NET chain9 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[9] + NET chain9 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[10] + NET chain10 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[10] + NET chain10 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[11] + NET chain11 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[11] + NET chain11 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[12] + NET chain12 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[12] + NET chain12 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[13] + NET chain13 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[13] + NET chain13 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[14] + NET chain14 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[14] + NET chain14 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[15] + NET chain15 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[15] + NET chain15 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[16] + NET chain16 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[16] + NET chain16 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[17] + NET chain17 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[17] + NET chain17 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[18] + NET chain18 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[18] + NET chain18 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[19] + NET chain19 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[19] + NET chain19 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[20] + NET chain20 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[20] + NET chain20 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[21] + NET chain21 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[21] + NET chain21 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[22] + NET chain22 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[22] + NET chain22 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[23] + NET chain23 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[23] + NET chain23 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[24] + NET chain24 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[24] + NET chain24 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[25] + NET chain25 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[25] + NET chain25 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[26] + NET chain26 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[26] + NET chain26 + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[27] + NET chain27 + DIRECTION INPUT + USE SIGNAL ;
- scan_out[27] + NET chain27 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 28 ;
- chain0 ( PIN scan_in[0] ) ( PIN scan_out[0] ) ;
- chain1 ( PIN scan_in[1] ) ( PIN scan_out[1] ) ;
- chain2 ( PIN scan_in[2] ) ( PIN scan_out[2] ) ;
- chain3 ( PIN scan_in[3] ) ( PIN scan_out[3] ) ;
- chain4 ( PIN scan_in[4] ) ( PIN scan_out[4] ) ;
- chain5 ( PIN scan_in[5] ) ( PIN scan_out[5] ) ;
- chain6 ( PIN scan_in[6] ) ( PIN scan_out[6] ) ;
- chain7 ( PIN scan_in[7] ) ( PIN scan_out[7] ) ;
- chain8 ( PIN scan_in[8] ) ( PIN scan_out[8] ) ;
- chain9 ( PIN scan_in[9] ) ( PIN scan_out[9] ) ;
- chain10 ( PIN scan_in[10] ) ( PIN scan_out[10] ) ;
- chain11 ( PIN scan_in[11] ) ( PIN scan_out[11] ) ;
- chain12 ( PIN scan_in[12] ) ( PIN scan_out[12] ) ;
- chain13 ( PIN scan_in[13] ) ( PIN scan_out[13] ) ;
- chain14 ( PIN scan_in[14] ) ( PIN scan_out[14] ) ;
- chain15 ( PIN scan_in[15] ) ( PIN scan_out[15] ) ;
- chain16 ( PIN scan_in[16] ) ( PIN scan_out[16] ) ;
- chain17 ( PIN scan_in[17] ) ( PIN scan_out[17] ) ;
- chain18 ( PIN scan_in[18] ) ( PIN scan_out[18] ) ;
- chain19 ( PIN scan_in[19] ) ( PIN scan_out[19] ) ;
- chain20 ( PIN scan_in[20] ) ( PIN scan_out[20] ) ;
- chain21 ( PIN scan_in[21] ) ( PIN scan_out[21] ) ;
- chain22 ( PIN scan_in[22] ) ( PIN scan_out[22] ) ;
- chain23 ( PIN scan_in[23] ) ( PIN scan_out[23] ) ;
- chain24 ( PIN scan_in[24] ) ( PIN scan_out[24] ) ;
- chain25 ( PIN scan_in[25] ) ( PIN scan_out[25] ) ;
- chain26 ( PIN scan_in[26] ) ( PIN scan_out[26] ) ;
- chain27 ( PIN scan_in[27] ) ( PIN scan_out[27] ) ;
END NETS
END DESIGN
