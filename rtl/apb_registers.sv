// APB3 register slave with the PLL control, status and a handshake to the core registers.
module apb_registers
  import tersoff_pkg::*;
(
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic                      apb_handshake_rst_n,
  input  logic                      pll_control_rst_n,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,
  input  logic                      test_mode,
  input  logic                      pll_lock,
  input  logic                      core_in_reset,
  input  logic                      fabric_in_reset,
  output logic                      pll_enable,
  output logic [3:0]                pll_refdiv,
  output logic [5:0]                pll_fbdiv,
  output logic [1:0]                pll_postdiv,
  output logic                      pll_sequence,   // PLL control reset or its sequence in progress
  input  logic                      core_clk,
  input  logic                      core_handshake_rst_n,
  input  logic [31:0]               frame_cycles,
  input  logic [31:0]               compute_cycles,
  input  logic [31:0]               frame_count,
  input  logic                      frame_busy,
  input  logic                      frame_error_seen,
  output logic                      table_valid,
  output logic [ENTRY_W-1:0]        table_entry,
  output logic [TABLE_SELECT_W-1:0] table_select,
  output logic [TABLE_DATA_W-1:0]   table_data,
  input  logic                      table_ready
);

  localparam logic [31:0] Id = 32'h5446_0001;

  // ADDRESS MAP
  localparam logic [11:0] AddrId            = 12'h000;
  localparam logic [11:0] AddrStatus        = 12'h004;
  localparam logic [11:0] AddrPllCtrl       = 12'h008;
  localparam logic [11:0] AddrFrameCycles   = 12'h010;
  localparam logic [11:0] AddrComputeCycles = 12'h014;
  localparam logic [11:0] AddrFrameCount    = 12'h018;
  localparam logic [11:0] AddrTableSelect   = 12'h020;
  localparam logic [11:0] AddrTableDataLo   = 12'h024;
  localparam logic [11:0] AddrTableDataHi   = 12'h028;

  // PLL defaults: x14 from the reference
  localparam logic [3:0] RefdivDefault  = 4'd1;
  localparam logic [5:0] FbdivDefault   = 6'd14;
  localparam logic [1:0] PostdivDefault = 2'd0;

  // DECODE
  // A transfer starts at its setup phase, or at its access phase when the slave was still in
  // reset during the setup phase; it then completes with a wait state.
  logic setup;
  logic waiting;
  logic local_hit;
  logic core_hit;

  assign setup = psel && !pready && !waiting;
  assign local_hit = paddr == AddrId || paddr == AddrStatus || paddr == AddrPllCtrl;
  assign core_hit = paddr == AddrFrameCycles || paddr == AddrComputeCycles || paddr == AddrFrameCount
                 || paddr == AddrTableSelect || paddr == AddrTableDataLo || paddr == AddrTableDataHi;

  // PLL CONTROL
  // Reset by the core reset pin alone. The reset clears the enable first, the dividers take their
  // defaults two cycles after the reset ends, and the enable rises by itself four cycles later.
  // The sequence runs to its end whatever the length of the reset, and PLL_CTRL writes are refused
  // while it runs, so the dividers never move while the PLL is enabled.
  logic       pll_enable_bit;
  logic [2:0] sequence_step;
  logic       sequence_busy;
  logic       pll_write;
  logic       pll_write_refused;
  logic       dividers_change;

  assign pll_write = apb_rst_n && setup && pwrite && paddr == AddrPllCtrl;
  assign dividers_change = pwdata[7:4] != pll_refdiv || pwdata[13:8] != pll_fbdiv || pwdata[17:16] != pll_postdiv;
  assign pll_write_refused = sequence_busy || (dividers_change && (pll_enable_bit || pwdata[0]));

  always_ff @(posedge apb_clk) begin
    if (!pll_control_rst_n) begin
      pll_enable_bit <= 1'b0;
      sequence_busy <= 1'b1;
      sequence_step <= '0;
    end else if (sequence_busy) begin
      sequence_step <= sequence_step + 3'd1;
      if (sequence_step == 3'd5) begin
        pll_enable_bit <= 1'b1;
        sequence_busy <= 1'b0;
      end
    end else if (pll_write && !pll_write_refused) begin
      pll_enable_bit <= pwdata[0];
    end
  end

  // The dividers have no reset of their own: the sequence loads them once the enable has been
  // low for two cycles.
  always_ff @(posedge apb_clk) begin
    if (pll_control_rst_n && sequence_busy && sequence_step == 3'd1) begin
      pll_refdiv <= RefdivDefault;
      pll_fbdiv <= FbdivDefault;
      pll_postdiv <= PostdivDefault;
    end else if (pll_control_rst_n && !sequence_busy && pll_write && !pll_write_refused) begin
      pll_refdiv <= pwdata[7:4];
      pll_fbdiv <= pwdata[13:8];
      pll_postdiv <= pwdata[17:16];
    end
  end

  assign pll_enable = pll_enable_bit && !test_mode;
  assign pll_sequence = sequence_busy;

  // STATUS
  logic frame_error_apb;

  sync_cell u_error_sync (
    .clk (apb_clk),
    .d   (frame_error_seen),
    .q   (frame_error_apb)
  );

  // HANDSHAKE, APB HALF
  // A four-phase request and acknowledge. Address and data are held while the request is high,
  // and the core holds its answer while the acknowledge is high.
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic        ack_seen;
  logic        ack;
  logic [31:0] answer_data;
  logic        answer_error;
  logic        start_request;
  logic        request_done;

  sync_cell u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign start_request = waiting && !request && !ack_seen && !core_in_reset;
  assign request_done = request && ack_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_handshake_rst_n) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (request_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (setup && core_hit) begin
      request_write <= pwrite;
      request_addr <= paddr;
      request_data <= pwdata;
    end
  end

  // SLAVE
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      waiting <= 1'b0;
    end else if (pready && penable) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (waiting && core_in_reset) begin
      waiting <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b1;
    end else if (waiting && request_done) begin
      waiting <= 1'b0;
      pready <= 1'b1;
      pslverr <= answer_error;
      prdata <= request_write ? '0 : answer_data;
    end else if (setup && core_hit && core_in_reset) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
    end else if (setup && core_hit) begin
      waiting <= 1'b1;
    end else if (setup && !local_hit) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
    end else if (setup && paddr == AddrPllCtrl && pwrite) begin
      pready <= 1'b1;
      pslverr <= pll_write_refused;
    end else if (setup && !pwrite && paddr == AddrId) begin
      pready <= 1'b1;
      prdata <= Id;
    end else if (setup && !pwrite && paddr == AddrStatus) begin
      pready <= 1'b1;
      prdata <= {28'd0, frame_error_apb, fabric_in_reset, core_in_reset, pll_lock};
    end else if (setup && !pwrite && paddr == AddrPllCtrl) begin
      pready <= 1'b1;
      prdata <= {14'd0, pll_postdiv, 2'd0, pll_fbdiv, pll_refdiv, 3'd0, pll_enable_bit};
    end else if (setup) begin
      pready <= 1'b1;
    end
  end

  // HANDSHAKE, CORE HALF
  logic                      request_seen;
  logic [TABLE_DATA_W/2-1:0] data_low;
  logic                      core_busy;
  logic                      core_take;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign core_take = request_seen && !ack && !core_busy;

  // CORE REGISTERS
  // TABLE_DATA_HI sends the table write and acknowledges once the distributor has taken it.
  always_ff @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      ack <= 1'b0;
      core_busy <= 1'b0;
      table_valid <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= '0;
      table_entry <= '0;
      table_select <= '0;
      data_low <= '0;
    end else if (core_busy) begin
      if (table_ready) begin
        table_valid <= 1'b0;
        core_busy <= 1'b0;
        ack <= 1'b1;
      end
    end else if (core_take) begin
      answer_error <= 1'b0;
      answer_data <= '0;
      ack <= 1'b1;
      if (!request_write) begin
        case (request_addr)
          AddrFrameCycles: answer_data <= frame_cycles;
          AddrComputeCycles: answer_data <= compute_cycles;
          AddrFrameCount: answer_data <= frame_count;
          AddrTableSelect: answer_data <= {21'd0, table_select, 1'b0, table_entry};
          AddrTableDataLo: answer_data <= data_low;
          default: answer_data <= '0;
        endcase
      end else if (request_addr == AddrTableSelect) begin
        table_entry <= request_data[6:0];
        table_select <= request_data[10:8];
      end else if (request_addr == AddrTableDataLo) begin
        data_low <= request_data;
      end else if (request_addr == AddrTableDataHi && frame_busy) begin
        answer_error <= 1'b1;
      end else if (request_addr == AddrTableDataHi) begin
        table_valid <= 1'b1;
        core_busy <= 1'b1;
        ack <= 1'b0;
      end
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_take && request_write && request_addr == AddrTableDataHi) begin
      table_data <= {request_data, data_low};
    end
  end

endmodule
