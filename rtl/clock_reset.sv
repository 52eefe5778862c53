// Core clock selection, reset synchronizers of every domain and the lock and reset status flags.
module clock_reset (
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic pll_ref_clk,
  input  logic fabric_clk,
  input  logic apb_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic apb_presetn,
  input  logic pll_sequence,            // APB domain, PLL control reset sequence
  output logic core_clk,
  output logic core_reset_n,            // core domain
  output logic core_abort_n,            // core domain, fabric reset
  output logic frame_reset_n,           // core domain, also on a fabric reset
  output logic core_handshake_reset_n,  // core domain, also on an APB reset
  output logic fabric_reset_n,          // fabric domain
  output logic fabric_core_reset_n,     // fabric domain, core reset
  output logic fabric_link_reset_n,     // fabric domain, also on a core reset
  output logic apb_reset_n,             // APB domain
  output logic apb_handshake_reset_n,   // APB domain, also on a core reset
  output logic pll_control_reset_n,     // APB domain, core reset pin alone
  output logic apb_pll_lock,
  output logic apb_core_in_reset,
  output logic apb_fabric_in_reset
);

  // CORE CLOCK
  clock_mux u_core_mux (
    .clk0    (pll_clk),
    .clk1    (pll_ref_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // RAW RESETS
  // The core is held in reset while the PLL is unlocked. Its clock is stopped then, so the
  // condition enters the synchronizers asynchronously, like the reset pins.
  //
  // The PLL control sees the core reset pin through a synchronizer and disables the PLL only on
  // the third APB edge, after a short pulse has already released the core. Its view of the pin
  // and its sequence therefore extend the core reset in the core and APB domains until the PLL
  // has lost lock; they only prolong a reset that the pin has started. The fabric side takes the
  // pin and lock alone, so that no APB register reaches a fabric flop, and its FIFO halves wait
  // for the core's in any case.
  logic core_down_n;
  logic core_raw_n;
  logic pll_control_caught_n;

  assign core_down_n = core_rst_n && (pll_lock || test_mode);
  assign core_raw_n = core_down_n && pll_control_caught_n && pll_control_reset_n && !pll_sequence;

  // Only a domain's own reset asserts at once. A reset from another domain is caught by a reset
  // synchronizer, which holds a pulse of any length for two edges, and then passes a two-flop
  // synchronizer, so that it asserts and releases on the receiving clock. A live port or FIFO
  // pointer then never sees another domain's reset change within a setup window.

  // CORE DOMAIN
  logic core_first_n;
  logic core_fabric_caught_n;
  logic core_apb_caught_n;
  logic core_apb_n;
  logic [3:0] hold_count;
  logic hold_done;

  reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_raw_n),
    .rst_n_out (core_first_n)
  );

  reset_sync u_core_fabric_catch (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (core_fabric_caught_n)
  );

  sync_cell u_core_fabric_sync (
    .clk (core_clk),
    .d   (core_fabric_caught_n),
    .q   (core_abort_n)
  );

  // The core half of the APB handshake takes the APB reset from the slave's own synchronizer,
  // never from the pin. Its release then follows the edge on which the slave clears its request,
  // so the core half never finds an abandoned request after a short pulse or with apb_pclk stopped.
  reset_sync u_core_apb_catch (
    .clk       (core_clk),
    .rst_n_in  (apb_reset_n),
    .rst_n_out (core_apb_caught_n)
  );

  sync_cell u_core_apb_sync (
    .clk (core_clk),
    .d   (core_apb_caught_n),
    .q   (core_apb_n)
  );

  // The core reset stays on for 16 edges of the running clock after the release, so that
  // every synchronous reset in the core takes effect.
  always_ff @(posedge core_clk) begin
    if (!core_first_n) begin
      hold_count <= '0;
      hold_done <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
      hold_done <= hold_count == 4'd15;
    end
  end

  assign core_reset_n = core_first_n && hold_done;
  assign frame_reset_n = core_reset_n && core_abort_n;
  assign core_handshake_reset_n = core_reset_n && core_apb_n;

  // FABRIC DOMAIN
  logic fabric_core_caught_n;

  reset_sync u_fabric_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_reset_n)
  );

  reset_sync u_fabric_core_catch (
    .clk       (fabric_clk),
    .rst_n_in  (core_down_n),
    .rst_n_out (fabric_core_caught_n)
  );

  sync_cell u_fabric_core_sync (
    .clk (fabric_clk),
    .d   (fabric_core_caught_n),
    .q   (fabric_core_reset_n)
  );

  assign fabric_link_reset_n = fabric_reset_n && fabric_core_reset_n;

  // APB DOMAIN
  logic apb_core_caught_n;
  logic apb_core_n;
  logic apb_fabric_caught_n;
  logic apb_fabric_n;

  reset_sync u_apb_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_presetn),
    .rst_n_out (apb_reset_n)
  );

  // The APB side catches the core's held reset, which asserts with the raw one but releases only
  // after the core has run its hold. A flag from the core could stay stale while the core clock is
  // stopped, and after a slow relock the APB side would then see the core up too early.
  reset_sync u_apb_core_catch (
    .clk       (apb_clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (apb_core_caught_n)
  );

  sync_cell u_apb_core_sync (
    .clk (apb_clk),
    .d   (apb_core_caught_n),
    .q   (apb_core_n)
  );

  reset_sync u_pll_control_catch (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (pll_control_caught_n)
  );

  sync_cell u_pll_control_sync (
    .clk (apb_clk),
    .d   (pll_control_caught_n),
    .q   (pll_control_reset_n)
  );

  reset_sync u_apb_fabric_catch (
    .clk       (apb_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (apb_fabric_caught_n)
  );

  sync_cell u_apb_fabric_sync (
    .clk (apb_clk),
    .d   (apb_fabric_caught_n),
    .q   (apb_fabric_n)
  );

  assign apb_handshake_reset_n = apb_reset_n && apb_core_n;

  // STATUS FLAGS
  sync_cell u_lock_sync (
    .clk (apb_clk),
    .d   (pll_lock),
    .q   (apb_pll_lock)
  );

  assign apb_core_in_reset = !apb_core_n;
  assign apb_fabric_in_reset = !apb_fabric_n;

endmodule
