Slice scan-enable slew and chain hold
=====================================

The third whole sign-off of the slice (3a3ee92) failed only on ten scan-enable pins of clock gate copies, at up
to 349 ps against 320. We rebuilt the slice in a separate build folder and ran ``signoff run signoff/slice.toml
--only electrical,slack,clocks`` on each try; no whole run was made of the result.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - electrical
     - slack
   * - 1
     - scan-enable nets repaired with scan_en's constant lifted, after the gate copies, with 20% of the slew
       limit in hand
     - pass, 13 of 13
     - fail: hold -3.3 ps at FF on a chain link (``u_force.g_sum[5].sum_q[135]`` to ``u_force.buffer[1][129]/SI``),
       where the flow read +7.1 ps
   * - 2
     - the same, and 10 ps instead of 5 of hold in hand in routing repair
     - pass
     - fail: 24 chain links at FF, worst -7.5 ps, and setup -0.6 ps at SS into an SRAM address pin; the flow
       read +10.0 ps of hold
   * - 3 (e46f7b4)
     - the same, and hold repaired under the shift constraints at the clock-tree stage (15 ps in hand), with its
       3,279 cells kept from later repair
     - pass, 13 of 13
     - pass, 36 of 36: setup +19.8 ps, hold +9.3 ps; clocks pass, 10 of 10

The flow's timer leaves the scan inputs' hold checks out while the functional constraints hold scan_en at 0, and
sign-off times them, so chain links were met by chance in the earlier builds. The tile already repairs its
scan inputs' hold under the shift constraints (4f9c9b4); the slice now does the same for all of its paths.

Not run on e46f7b4: a whole sign-off of the slice, and with it the tile's, whose last whole run used the
slice of 3a3ee92.
