VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tersoff_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 198720 ) ;

COMPONENTS 19 ;
- u_pll tile_pll + PLACED ( 8000 8000 ) N ;
- u_slice_sw force_slice + PLACED ( 60000 60000 ) N ;
- u_slice_nw force_slice + PLACED ( 60000 120000 ) N ;
- u_slice_se force_slice + PLACED ( 120000 60000 ) N ;
- u_slice_ne force_slice + PLACED ( 120000 120000 ) N ;
- clock_root BUFx4_ASAP7_75t_R + PLACED ( 100008 100008 ) N ;
- clock_slice_sw BUFx4_ASAP7_75t_R + PLACED ( 90018 90018 ) N ;
- clock_slice_nw BUFx4_ASAP7_75t_R + PLACED ( 90018 110052 ) N ;
- clock_slice_se BUFx4_ASAP7_75t_R + PLACED ( 110052 90018 ) N ;
- clock_detour_0 BUFx2_ASAP7_75t_R + PLACED ( 110052 110052 ) N ;
- clock_detour_1 BUFx2_ASAP7_75t_R + PLACED ( 112050 110052 ) N ;
- clock_detour_2 BUFx2_ASAP7_75t_R + PLACED ( 114048 110052 ) N ;
- clock_detour_3 BUFx2_ASAP7_75t_R + PLACED ( 116046 110052 ) N ;
- clock_detour_4 BUFx2_ASAP7_75t_R + PLACED ( 116046 112050 ) N ;
- clock_detour_5 BUFx2_ASAP7_75t_R + PLACED ( 116046 114048 ) N ;
- clock_detour_6 BUFx2_ASAP7_75t_R + PLACED ( 116046 116046 ) N ;
- clock_detour_7 BUFx2_ASAP7_75t_R + PLACED ( 116046 118044 ) N ;
- clock_slice_ne BUFx4_ASAP7_75t_R + PLACED ( 118044 118044 ) N ;
- state DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 95040 ) N ;
END COMPONENTS

NETS 15 ;
- pll_clk ( u_pll clk_out ) ( clock_root A ) ;
- clock_tap ( clock_root Y ) ( clock_slice_sw A ) ( clock_slice_nw A ) ( clock_slice_se A ) ( clock_detour_0 A ) ( state CLK ) ;
- slice_sw_clk ( clock_slice_sw Y ) ( u_slice_sw core_clk ) ;
- slice_nw_clk ( clock_slice_nw Y ) ( u_slice_nw core_clk ) ;
- slice_se_clk ( clock_slice_se Y ) ( u_slice_se core_clk ) ;
- detour_1 ( clock_detour_0 Y ) ( clock_detour_1 A ) ;
- detour_2 ( clock_detour_1 Y ) ( clock_detour_2 A ) ;
- detour_3 ( clock_detour_2 Y ) ( clock_detour_3 A ) ;
- detour_4 ( clock_detour_3 Y ) ( clock_detour_4 A ) ;
- detour_5 ( clock_detour_4 Y ) ( clock_detour_5 A ) ;
- detour_6 ( clock_detour_5 Y ) ( clock_detour_6 A ) ;
- detour_7 ( clock_detour_6 Y ) ( clock_detour_7 A ) ;
- detour_8 ( clock_detour_7 Y ) ( clock_slice_ne A ) ;
- slice_ne_clk ( clock_slice_ne Y ) ( u_slice_ne core_clk ) ;
- state ( state QN ) ( state D ) ;
END NETS

END DESIGN
