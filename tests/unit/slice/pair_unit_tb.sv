// Pair unit against the model's pair step.
module pair_unit_tb;
  import tersoff_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic phase = 1'b0;
  logic phase_next;
  logic [15:0] cutoff;

  logic center_load = 1'b0;
  logic neighbor_load = 1'b0;
  logic [71:0] position;
  logic [9:0] index;
  logic last;

  logic table_read;
  logic [6:0] table_address;
  logic load_tables = 1'b0;
  logic [6:0] load_address;
  logic [63:0] load_t0;
  logic [63:0] load_t1;
  logic [63:0] t0_rdata;
  logic [63:0] t1_rdata;

  logic [3:0] free_slot = '0;
  logic slot_taken;
  logic [9:0] slot_center;
  logic atom_resolved;
  logic overflow;
  logic result_valid;
  logic [3:0] result_slot;
  logic [2:0] result_j;
  logic [127:0] result_word;
  logic [24:0] result_av;
  logic [24:0] result_rsr;
  logic [24:0] result_asr;
  logic atom_done;
  logic [3:0] atom_slot;
  logic [2:0] atom_count;
  logic write_ahead;

  logic [127:0] records [0:4095];
  logic [207:0] expected [0:4095];
  logic [3:0] atoms [0:1023];
  logic [31:0] counts [0:3];
  logic [63:0] t0_table [0:127];
  logic [63:0] t1_table [0:127];
  string folder;
  int results_seen = 0;
  int atoms_seen = 0;
  int overflows_seen = 0;
  int overflows_expected = 0;
  int errors = 0;

  always #5 clk = ~clk;

  sram_128x64 u_t0 (.clk(clk), .ce(load_tables | table_read), .we(load_tables),
                    .addr(load_tables ? load_address : table_address), .wdata(load_t0), .rdata(t0_rdata));
  sram_128x64 u_t1 (.clk(clk), .ce(load_tables | table_read), .we(load_tables),
                    .addr(load_tables ? load_address : table_address), .wdata(load_t1), .rdata(t1_rdata));

  pair_unit dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase), .phase_next(phase_next), .cutoff(cutoff),
    .center_load(center_load), .center_position(position), .center_index(index),
    .neighbor_load(neighbor_load), .neighbor_position(position), .neighbor_index(index),
    .neighbor_last(last),
    .table_read(table_read), .table_address(table_address), .t0_rdata(t0_rdata), .t1_rdata(t1_rdata),
    .free_slot(free_slot), .slot_taken(slot_taken), .slot_center(slot_center),
    .atom_resolved(atom_resolved), .overflow(overflow),
    .result_valid(result_valid), .result_slot(result_slot), .result_j(result_j),
    .result_word(result_word), .result_av(result_av), .result_rsr(result_rsr), .result_asr(result_asr),
    .atom_done(atom_done), .atom_slot(atom_slot), .atom_count(atom_count), .write_ahead(write_ahead)
  );

  assign phase_next = rst_n ? ~phase : 1'b0;

  always_ff @(posedge clk) begin
    phase <= phase_next;
    if (slot_taken) begin
      free_slot <= free_slot + 4'd1;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      if ({result_j, result_word, result_av, result_rsr, result_asr} !== expected[results_seen][205:0]) begin
        $display("BENCH FAIL pair %0d: got j %0d word %h av %h rsr %h asr %h, want %h", results_seen,
                 result_j, result_word, result_av, result_rsr, result_asr, expected[results_seen]);
        errors++;
      end
      results_seen++;
    end
    if (rst_n && atom_done) begin
      while (atoms[atoms_seen][2:0] == 3'd0) begin
        atoms_seen++;
      end
      if (atom_count !== atoms[atoms_seen][2:0]) begin
        $display("BENCH FAIL atom %0d: count %0d, want %0d", atoms_seen, atom_count, atoms[atoms_seen][2:0]);
        errors++;
      end
      atoms_seen++;
    end
    if (rst_n && overflow) begin
      overflows_seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/slice_rtl/pair";
    end
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/atoms.hex"}, atoms);
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/t0.hex"}, t0_table);
    $readmemh({folder, "/t1.hex"}, t1_table);
    cutoff = counts[3][15:0];
    for (int a = 0; a < counts[2]; a++) begin
      overflows_expected += int'(atoms[a][3]);
    end

    // TABLES
    repeat (3) @(posedge clk);
    for (int e = 0; e < 128; e++) begin
      load_tables <= 1'b1;
      load_address <= 7'(e);
      load_t0 <= t0_table[e];
      load_t1 <= t1_table[e];
      @(posedge clk);
    end
    load_tables <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // RECORDS
    // Stimulus changes at the falling edge; a neighbor goes in a cycle with phase 0.
    for (int r = 0; r < counts[0]; r++) begin
      @(negedge clk);
      if (records[r][127:126] != KIND_CENTER) begin
        while (phase != 1'b0) begin
          @(negedge clk);
        end
      end
      position = records[r][71:0];
      index = records[r][81:72];
      last = records[r][82];
      center_load = (records[r][127:126] == KIND_CENTER);
      neighbor_load = (records[r][127:126] != KIND_CENTER);
      @(negedge clk);
      center_load = 1'b0;
      neighbor_load = 1'b0;
      if (($urandom % 4) == 0) begin
        repeat ($urandom % 3) @(negedge clk);
      end
    end
    repeat (60) @(posedge clk);

    if (results_seen != counts[1]) begin
      $display("BENCH FAIL %0d results, want %0d", results_seen, counts[1]);
      errors++;
    end
    if (overflows_seen != overflows_expected) begin
      $display("BENCH FAIL %0d overflows, want %0d", overflows_seen, overflows_expected);
      errors++;
    end
    $display("pair unit: %0d kept pairs, %0d atoms, %0d overflows checked", results_seen, atoms_seen, overflows_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
