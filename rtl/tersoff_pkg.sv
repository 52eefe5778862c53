// Widths, record fields and fixed-point shifts shared by the force tile and its slices.
package tersoff_pkg;

  // RECORD WIDTHS
  localparam int ATOM_W       = 128;
  localparam int LIST_WORD_W  = 39;
  localparam int FEED_W       = 128;
  localparam int PARTIAL_W    = 160;
  localparam int BEAT_W       = 256;
  localparam int COORD_W      = 24;
  localparam int INDEX_W      = 10;
  localparam int LIST_INDEX_W = 12;
  localparam int COUNT_W      = 11;
  localparam int FORCE_W      = 48;

  // ATOM RECORD
  localparam int ATOM_X_LSB       = 0;
  localparam int ATOM_Y_LSB       = 32;
  localparam int ATOM_Z_LSB       = 64;
  localparam int ATOM_SPECIES_LSB = 96;
  localparam int ATOM_SPECIES_W   = 4;
  localparam int ATOM_FLAGS_LSB   = 104;
  localparam int ATOM_FLAGS_W     = 8;

  // NEIGHBOR-LIST WORD
  localparam int LIST_N0_LSB    = 0;
  localparam int LIST_N1_LSB    = 12;
  localparam int LIST_N2_LSB    = 24;
  localparam int LIST_COUNT_LSB = 36;
  localparam int LIST_COUNT_W   = 2;
  localparam int LIST_LAST_BIT  = 38;
  localparam int LIST_ENTRIES   = 3;

  // FRAME HEADER BEAT
  localparam int HEADER_ATOM_COUNT_LSB  = 0;
  localparam int HEADER_OWNED_COUNT_LSB = 16;
  localparam int HEADER_LIST_WORDS_LSB  = 32;
  localparam int HEADER_LIST_WORDS_W    = 13;
  localparam int BEAT_LIST_WORDS        = 6;
  localparam int BEAT_LIST_PITCH        = 40;

  // FEED RECORD KINDS
  localparam int         FEED_KIND_LSB  = 126;
  localparam int         FEED_KIND_W    = 2;
  localparam logic [1:0] KIND_CENTER    = 2'd0;
  localparam logic [1:0] KIND_NEIGHBOR  = 2'd1;
  localparam logic [1:0] KIND_TABLE     = 2'd2;
  localparam logic [1:0] KIND_FRAME_END = 2'd3;

  // FEED CENTER AND NEIGHBOR
  localparam int FEED_X_LSB     = 0;
  localparam int FEED_Y_LSB     = 24;
  localparam int FEED_Z_LSB     = 48;
  localparam int FEED_INDEX_LSB = 72;
  localparam int FEED_LAST_BIT  = 82;

  // FEED TABLE WRITE
  localparam int         FEED_ENTRY_LSB = 0;
  localparam int         ENTRY_W        = 7;
  localparam int         FEED_TABLE_LSB = 7;
  localparam int         TABLE_SELECT_W = 3;
  localparam int         FEED_DATA_LSB  = 10;
  localparam int         TABLE_DATA_W   = 64;
  localparam logic [2:0] TABLE_T0       = 3'd0;
  localparam logic [2:0] TABLE_T1       = 3'd1;
  localparam logic [2:0] TABLE_T2       = 3'd2;
  localparam logic [2:0] TABLE_T3       = 3'd3;
  localparam logic [2:0] TABLE_G        = 3'd4;
  localparam logic [2:0] TABLE_PARAM    = 3'd5;
  localparam int         G_ENTRIES      = 32;
  localparam int         CUTOFF_W       = 16;

  // FEED FRAME END
  localparam int FEED_ATOM_COUNT_LSB = 0;

  // PARTIAL RECORD
  localparam int PARTIAL_FX_LSB    = 0;
  localparam int PARTIAL_FY_LSB    = 48;
  localparam int PARTIAL_FZ_LSB    = 96;
  localparam int PARTIAL_INDEX_LSB = 144;
  localparam int PARTIAL_ERROR_BIT = 159;

  // FORCE STREAM BEAT
  localparam int BEAT_FX_LSB    = 0;
  localparam int BEAT_FY_LSB    = 48;
  localparam int BEAT_FZ_LSB    = 96;
  localparam int BEAT_INDEX_LSB = 144;
  localparam int BEAT_LAST_BIT  = 154;
  localparam int BEAT_ERROR_BIT = 155;

  // SLICE SIZES
  localparam int SLICES = 4;
  localparam int MAXN   = 6;
  localparam int SLOTS  = 16;
  localparam int SLOT_W = 4;
  localparam int J_W    = 3;

  // DATAPATH WIDTHS
  localparam int D_W     = 25;   // displacement, F16
  localparam int VEC_W   = 18;   // e, fc, u, w1, cos, g, gs and their kin
  localparam int WIDE_W  = 25;   // av, rsr, asr, rho, t, kappa, kc, kg, alpha, beta, table slopes
  localparam int AU_W    = 24;   // two add in the pre-adder without a wrap
  localparam int VALUE_W = 32;   // table values and zeta
  localparam int ACC_W   = 48;

  // TABLE ENTRY
  localparam int ENTRY_VALUE_LSB = 32;
  localparam int ENTRY_SLOPE_W   = 25;

  // PAIR-VECTOR WORD
  localparam int PV_EX_LSB    = 0;
  localparam int PV_EY_LSB    = 18;
  localparam int PV_EZ_LSB    = 36;
  localparam int PV_U_LSB     = 54;
  localparam int PV_FC_LSB    = 72;
  localparam int PV_W1_LSB    = 90;
  localparam int PV_INDEX_LSB = 108;
  localparam int PV_W         = 128;

  // FORCE REGISTER SET ENTRY
  localparam int FE_EX_LSB    = 0;
  localparam int FE_EY_LSB    = 18;
  localparam int FE_EZ_LSB    = 36;
  localparam int FE_U_LSB     = 54;
  localparam int FE_FC_LSB    = 72;
  localparam int FE_W1_LSB    = 90;
  localparam int FE_KAPPA_LSB = 108;
  localparam int FE_RHO_LSB   = 133;
  localparam int FE_PAIR_W    = 108;  // fields copied from the pair-vector word
  localparam int FE_W         = 158;

  // ZETA REGISTER SET ENTRY
  localparam int ZE_FC_LSB    = 54;
  localparam int ZE_W         = 72;

  // SHIFTS OF THE TAKE STEPS
  localparam int SHIFT_DQ     = 2;
  localparam int SHIFT_TABLE  = 16;   // fc, u, av, g, t, b after interpolation
  localparam int SHIFT_E      = 14;
  localparam int SHIFT_SA     = 12;
  localparam int SHIFT_R      = 18;
  localparam int SHIFT_W1     = 15;
  localparam int SHIFT_RS     = 14;   // rsr, asr
  localparam int SHIFT_ZETA   = 16;
  localparam int SHIFT_BP     = 10;
  localparam int SHIFT_KAPPA  = 15;
  localparam int SHIFT_RHO    = 16;
  localparam int SHIFT_COS    = 16;
  localparam int SHIFT_KC     = 16;
  localparam int SHIFT_ALPHA  = 12;
  localparam int SHIFT_KG     = 16;
  localparam int SHIFT_BETA   = 12;
  localparam int SHIFT_AU     = 14;
  localparam int SHIFT_T      = 16;

  // NEIGHBOR ENTRY
  // Neighbor numbers beyond MAXN do not occur; they read entry 0 so that no read passes an array's end.
  function automatic int unsigned entry_of(input logic [J_W-1:0] j);
    return (j < J_W'(MAXN)) ? int'(j) : 0;
  endfunction

  // TAKE: FLOOR SHIFT, THEN SATURATE
  function automatic logic signed [17:0] take18(input logic signed [47:0] x, input int shift);
    logic signed [47:0] y;
    y = x >>> shift;
    if (y > 48'sd131071) begin
      return 18'sd131071;
    end else if (y < -48'sd131072) begin
      return -18'sd131072;
    end
    return y[17:0];
  endfunction

  function automatic logic signed [23:0] take24(input logic signed [47:0] x, input int shift);
    logic signed [47:0] y;
    y = x >>> shift;
    if (y > 48'sd8388607) begin
      return 24'sd8388607;
    end else if (y < -48'sd8388608) begin
      return -24'sd8388608;
    end
    return y[23:0];
  endfunction

  function automatic logic signed [24:0] take25(input logic signed [47:0] x, input int shift);
    logic signed [47:0] y;
    y = x >>> shift;
    if (y > 48'sd16777215) begin
      return 25'sd16777215;
    end else if (y < -48'sd16777216) begin
      return -25'sd16777216;
    end
    return y[24:0];
  endfunction

  function automatic logic signed [31:0] take32(input logic signed [47:0] x, input int shift);
    logic signed [47:0] y;
    y = x >>> shift;
    if (y > 48'sd2147483647) begin
      return 32'sd2147483647;
    end else if (y < -48'sd2147483648) begin
      return -32'sd2147483648;
    end
    return y[31:0];
  endfunction

endpackage
