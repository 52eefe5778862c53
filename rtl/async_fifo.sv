// Clock-crossing FIFO with Gray-coded pointers, flop storage, registered ready and valid, and a reset handshake.
module async_fifo #(
  parameter int Width   = 256,
  parameter int Depth   = 8,    // a power of two, so the Gray pointers wrap with it
  parameter int Reserve = 0     // entries kept for a writer's pipeline
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,       // reset of the writer's domain
  input  logic             wr_peer_rst_n,  // reset of the reader's domain, synchronized to wr_clk
  input  logic             wr_open,        // writes allowed in the next cycle
  input  logic             wr_valid,
  input  logic [Width-1:0] wr_data,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_rst_n,       // reset of the reader's domain
  input  logic             rd_peer_rst_n,  // reset of the writer's domain, synchronized to rd_clk
  output logic             rd_valid,
  output logic [Width-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int PtrW = $clog2(Depth) + 1;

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
  logic             request;  // writer closed and cleared, waiting for the reader
  logic             ack;      // reader closed, cleared and out of reset

  // RESET HANDSHAKE
  // A reset of either domain reaches both sides: its own side at once, the other side through
  // a synchronizer. A side closes its port on the first edge of the reset and clears its
  // pointers on the next one, so the other side, which sees the reset no later than the
  // cleared pointer, is already closed when the pointer jumps.
  //
  // The sides then reopen through a four-phase handshake, the writer leading: the writer raises
  // request once it has seen ack low, the reader answers with ack, the writer opens and drops
  // request, and the reader opens once it sees request low. Both sides are thus closed with
  // cleared pointers at one time. A reader may open on a request left from a writer reset taken
  // with the write clock stopped, and then reads nothing. A side counts a synchronized flag only
  // two edges after its own clear, when the flag's synchronizer holds no older value.
  //
  // A side's own reset always starts it again. A reset of the other domain starts it again
  // while it is open; in the middle of a handshake it only holds the side shut, because the
  // other side may already have finished its part. The writer is the exception: a reader's reset
  // seen while ack is high starts it again too. The reader's clock may have stopped before its
  // reset could clear ack, and the writer, whose view of that reset can end before the reader's
  // next edge, would otherwise take the old ack for an answer and open alone. Starting again, it
  // waits for ack low before it raises request. A reader that had answered after its reset sees
  // request fall, opens, and starts again on the new request.

  // WRITE SIDE
  logic [PtrW-1:0] wr_ptr;
  logic [PtrW-1:0] wr_ptr_step;
  logic [PtrW-1:0] rd_gray_seen;
  logic [PtrW-1:0] rd_ptr_seen;
  logic            ack_seen;
  logic            wr_up;
  logic            wr_clear;
  logic [1:0]      wr_fresh;
  logic            wr_restart;
  logic            wr_free;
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

  sync_cell u_ack_sync (
    .clk (wr_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign rd_ptr_seen = from_gray(rd_gray_seen);
  assign wr_restart = !wr_rst_n || (!wr_peer_rst_n && (wr_up || ack_seen));
  assign wr_free = wr_rst_n && wr_peer_rst_n;

  always_ff @(posedge wr_clk) begin
    if (wr_restart) begin
      wr_up <= 1'b0;
      wr_clear <= 1'b1;
      wr_fresh <= '0;
      request <= 1'b0;
    end else begin
      wr_clear <= 1'b0;
      wr_fresh <= wr_clear ? 2'b00 : {wr_fresh[0], 1'b1};
      if (!wr_up && wr_fresh[1] && !request && !ack_seen) begin
        request <= 1'b1;
      end else if (!wr_up && request && ack_seen && wr_free) begin
        request <= 1'b0;
        wr_up <= 1'b1;
      end
    end
  end

  // With a reserve, ready promises room for the writer's pipeline: an item launched while ready is
  // high is written when it arrives, whatever ready is by then.
  assign wr_take = wr_valid && wr_up && (Reserve > 0 || wr_ready);

  // Both outcomes of the cycle are prepared from the state alone, and the write only chooses
  // between them, so the path from a port's valid stays short.
  assign wr_ptr_step = wr_ptr + 1'b1;
  assign ready_if_take = wr_up && wr_open && PtrW'(wr_ptr_step - rd_ptr_seen) < PtrW'(Depth - Reserve);
  assign ready_if_idle = wr_up && wr_open && PtrW'(wr_ptr - rd_ptr_seen) < PtrW'(Depth - Reserve);

  always_ff @(posedge wr_clk) begin
    if (wr_restart) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= wr_take ? ready_if_take : ready_if_idle;
    end
  end

  // The pointers take no reset directly, so the writer's own reset, which asserts at any time,
  // never reaches the Gray bits that the reader samples.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_ptr <= wr_ptr_step;
      wr_gray <= to_gray(wr_ptr_step);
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
  logic            request_seen;
  logic            rd_up;
  logic            rd_clear;
  logic [1:0]      rd_fresh;
  logic            rd_restart;
  logic            rd_free;
  logic            rd_load;

  for (genvar i = 0; i < PtrW; i++) begin : g_wr_sync
    sync_cell u_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_seen[i])
    );
  end

  sync_cell u_request_sync (
    .clk (rd_clk),
    .d   (request),
    .q   (request_seen)
  );

  // An open reader also starts again on a request, which comes when the writer has gone
  // through a reset that the reader took as part of the previous handshake.
  assign wr_ptr_seen = from_gray(wr_gray_seen);
  assign rd_restart = !rd_rst_n || (rd_up && (!rd_peer_rst_n || request_seen));
  assign rd_free = rd_rst_n && rd_peer_rst_n;

  always_ff @(posedge rd_clk) begin
    if (rd_restart) begin
      rd_up <= 1'b0;
      rd_clear <= 1'b1;
      rd_fresh <= '0;
      ack <= 1'b0;
    end else begin
      rd_clear <= 1'b0;
      rd_fresh <= rd_clear ? 2'b00 : {rd_fresh[0], 1'b1};
      if (!rd_up && rd_fresh[1] && !ack && request_seen && rd_free) begin
        ack <= 1'b1;
      end else if (!rd_up && ack && !request_seen && rd_free) begin
        ack <= 1'b0;
        rd_up <= 1'b1;
      end
    end
  end

  assign rd_load = rd_up && rd_ptr != wr_ptr_seen && (!rd_valid || rd_ready);
  assign rd_ptr_step = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_restart) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_load) begin
      rd_ptr <= rd_ptr_step;
      rd_gray <= to_gray(rd_ptr_step);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_ptr[PtrW-2:0]];
    end
  end

endmodule
