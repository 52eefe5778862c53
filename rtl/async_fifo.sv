// Clock-crossing FIFO with Gray-coded pointers, flop storage and registered ready and valid.
module async_fifo #(
  parameter int Width   = 256,
  parameter int Reserve = 0     // entries kept for a writer's pipeline
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_open,    // writes allowed in the next cycle
  input  logic             wr_valid,
  input  logic [Width-1:0] wr_data,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [Width-1:0] rd_data,
  input  logic             rd_ready
);

  // Eight entries cover the pointer round trip: about three cycles of each clock from a write
  // to the freed entry being seen again by the writer.
  localparam int Depth = 8;
  localparam int PtrW  = 4;

  function automatic logic [PtrW-1:0] to_gray(input logic [PtrW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PtrW-1:0] from_gray(input logic [PtrW-1:0] gray);
    logic [PtrW-1:0] value;
    value[PtrW-1] = gray[PtrW-1];
    for (int i = PtrW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [Width-1:0] storage [Depth];
  logic [PtrW-1:0]  wr_gray;
  logic [PtrW-1:0]  rd_gray;

  // WRITE SIDE
  logic [PtrW-1:0] wr_ptr;
  logic [PtrW-1:0] wr_ptr_step;
  logic [PtrW-1:0] rd_gray_seen;
  logic [PtrW-1:0] rd_ptr_seen;
  logic            wr_settled;
  logic            wr_take;
  logic            ready_if_take;
  logic            ready_if_idle;

  for (genvar i = 0; i < PtrW; i++) begin : g_rd_sync
    sync_cell u_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_seen[i])
    );
  end

  assign rd_ptr_seen = from_gray(rd_gray_seen);
  // With a reserve, ready promises room for the writer's pipeline: an item launched while ready is
  // high is written when it arrives, whatever ready is by then.
  assign wr_take = wr_valid && (Reserve > 0 || wr_ready);

  // Both outcomes of the cycle are prepared from the state alone, and the write only chooses
  // between them, so the path from a port's valid stays short.
  assign wr_ptr_step = wr_ptr + 1'b1;
  assign ready_if_take = wr_settled && wr_open && PtrW'(wr_ptr_step - rd_ptr_seen) < PtrW'(Depth - Reserve);
  assign ready_if_idle = wr_settled && wr_open && PtrW'(wr_ptr - rd_ptr_seen) < PtrW'(Depth - Reserve);

  // After a reset the synchronized pointer of the other side can still show its old value for
  // a few cycles, so a side opens only once it has seen the other side's pointer at zero.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      wr_settled <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      wr_settled <= wr_settled || rd_gray_seen == '0;
      wr_ready <= wr_take ? ready_if_take : ready_if_idle;
      if (wr_take) begin
        wr_ptr <= wr_ptr_step;
        wr_gray <= to_gray(wr_ptr_step);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_ptr[PtrW-2:0]] <= wr_data;
    end
  end

  // READ SIDE
  logic [PtrW-1:0] rd_ptr;
  logic [PtrW-1:0] rd_ptr_step;
  logic [PtrW-1:0] wr_gray_seen;
  logic [PtrW-1:0] wr_ptr_seen;
  logic            rd_settled;
  logic            rd_load;

  for (genvar i = 0; i < PtrW; i++) begin : g_wr_sync
    sync_cell u_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_seen[i])
    );
  end

  assign wr_ptr_seen = from_gray(wr_gray_seen);
  assign rd_load = rd_settled && rd_ptr != wr_ptr_seen && (!rd_valid || rd_ready);
  assign rd_ptr_step = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_settled <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_settled <= rd_settled || wr_gray_seen == '0;
      if (rd_load) begin
        rd_ptr <= rd_ptr_step;
        rd_gray <= to_gray(rd_ptr_step);
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_ptr[PtrW-2:0]];
    end
  end

endmodule
