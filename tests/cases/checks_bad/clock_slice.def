VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN force_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 21600 ) ;

COMPONENTS 17 ;
- clock_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
- clock_1 BUFx2_ASAP7_75t_R + PLACED ( 22960 10800 ) N ;
- clock_2 BUFx2_ASAP7_75t_R + PLACED ( 35920 10800 ) N ;
- clock_3 BUFx2_ASAP7_75t_R + PLACED ( 48880 10800 ) N ;
- clock_4 BUFx2_ASAP7_75t_R + PLACED ( 61840 10800 ) N ;
- clock_5 BUFx2_ASAP7_75t_R + PLACED ( 74800 10800 ) N ;
- clock_6 BUFx2_ASAP7_75t_R + PLACED ( 87760 10800 ) N ;
- clock_7 BUFx2_ASAP7_75t_R + PLACED ( 100720 10800 ) N ;
- clock_8 BUFx2_ASAP7_75t_R + PLACED ( 113680 10800 ) N ;
- clock_9 BUFx2_ASAP7_75t_R + PLACED ( 126640 10800 ) N ;
- clock_10 BUFx2_ASAP7_75t_R + PLACED ( 139600 10800 ) N ;
- clock_11 BUFx2_ASAP7_75t_R + PLACED ( 152560 10800 ) N ;
- clock_12 BUFx2_ASAP7_75t_R + PLACED ( 165520 10800 ) N ;
- clock_13 BUFx2_ASAP7_75t_R + PLACED ( 178480 10800 ) N ;
- clock_14 BUFx2_ASAP7_75t_R + PLACED ( 191440 10800 ) N ;
- clock_15 BUFx2_ASAP7_75t_R + PLACED ( 204400 10800 ) N ;
- g_lane\[0\].state DFFHQNx1_ASAP7_75t_R + PLACED ( 217360 10800 ) N ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 10800 ) N ;
END PINS

NETS 18 ;
- core_clk ( PIN core_clk ) ( clock_0 A ) ;
- clock_1 ( clock_0 Y ) ( clock_1 A ) ;
- clock_2 ( clock_1 Y ) ( clock_2 A ) ;
- clock_3 ( clock_2 Y ) ( clock_3 A ) ;
- clock_4 ( clock_3 Y ) ( clock_4 A ) ;
- clock_5 ( clock_4 Y ) ( clock_5 A ) ;
- clock_6 ( clock_5 Y ) ( clock_6 A ) ;
- clock_7 ( clock_6 Y ) ( clock_7 A ) ;
- clock_8 ( clock_7 Y ) ( clock_8 A ) ;
- clock_9 ( clock_8 Y ) ( clock_9 A ) ;
- clock_10 ( clock_9 Y ) ( clock_10 A ) ;
- clock_11 ( clock_10 Y ) ( clock_11 A ) ;
- clock_12 ( clock_11 Y ) ( clock_12 A ) ;
- clock_13 ( clock_12 Y ) ( clock_13 A ) ;
- clock_14 ( clock_13 Y ) ( clock_14 A ) ;
- clock_15 ( clock_14 Y ) ( clock_15 A ) ;
- clock_16 ( clock_15 Y ) ( g_lane\[0\].state CLK ) ;
- state ( g_lane\[0\].state QN ) ( g_lane\[0\].state D ) ;
END NETS

END DESIGN
