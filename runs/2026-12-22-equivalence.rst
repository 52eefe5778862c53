Equivalence of the placed slice and tile
========================================

We proved the last netlist of each level's flow equal to the RTL with the equivalence targets of
``tools/equivalence.mk`` (tools README, section Equivalence). Both netlists are the placed ones, with the scan
chains stitched: the slice has 23,520 scan flops on 8 chains and the tile top has 13,496. Scan enable is held
low, the scan outputs are left out on both sides and test mode is left free. The tile compares the four slices
and the PLL as black boxes, and the SRAMs of both levels are compared at their pins. Registers are matched by
behaviour, and every start state of the netlist must act as some start state of the RTL, so no reset is assumed.
The checks ran on 8 threads pinned to CPUs 0-7.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - RTL
     - Result
     - Check
     - Whole target
   * - Slice
     - ``build/slice/3_place.v`` of 03:01
     - 12c8ebf
     - equivalent
     - 48 s
     - 77 s
   * - Tile top
     - ``build/tile/3_place.v`` of 03:04
     - 0b9987c
     - equivalent
     - 13 s
     - 23 s
   * - Slice with one output buffer turned into an inverter
     - copy of the slice netlist above
     - 12c8ebf
     - not equivalent, first difference at ``partial_valid``
     - 233 s
     - 259 s

The whole target adds the second synthesis of the RTL, which writes the stages that guide the check, and the
reference. From the results file that the targets write (tools README, section Equivalence)::

    slice      2026-12-22 03:10  EQUIVALENT (exit 0)  check 48 s, target 77 s on 8 threads; netlist
        build/slice/3_place.v (written 2026-12-22 03:01, sha256 55b1a7ce315f); RTL at 12c8ebf; the flow's
        synthesized netlist is this RTL's
    tile       2026-12-22 03:09  EQUIVALENT (exit 0)  check 13 s, target 23 s on 8 threads; netlist
        build/tile/3_place.v (written 2026-12-22 03:04, sha256 94e6daf24797); RTL at 0b9987c; ...
    slice-bad  2026-12-22 03:14  NOT-EQUIVALENT (exit 1)  check 233 s, target 259 s on 8 threads; ...
        first difference at partial_valid; planted: output9812 BUFx2_ASAP7_75t_R -> INVx2_ASAP7_75t_R

The checker's own lines are kept in ``tools/logs/2026-12-22-equivalence.txt``.

Layouts older than the RTL
--------------------------

The first runs met layouts that lagged the RTL. The slice placed at 02:39 was built from c5cb9d5, before the
DSP element took its partial products in carry-save form (cb94b74). Against the newer RTL the check found no
relation between the registers and gave no answer within its 600 s budget, which counts as a failure. The
same netlist against its own RTL passed in 49 s. The tile placed at 01:18 held 12,847 registers from RTL that
no commit holds (the commits from 2d29c7d to cb94b74 synthesize to 12,856 or 13,480). Against the RTL of 02:55
it failed with a first difference at ``apb_pready`` after 226 s. Both levels were then placed again from the current RTL and passed as above.

The RTL moved on once more while this note was written. 0f9dbfa holds the core reset until the PLL control
has seen it, and against 35261b4 the tile placed at 03:04 differs first at the slice pin
``u_slice_sw.core_rst_n`` (117 s). The tile must be placed again and checked.

Here a stale layout showed as a difference or as no answer. Each line of the results says
whether the flow's synthesized netlist is byte for byte the one of the RTL checked, which tells such a case
from a fault of the flow.

Not checked
-----------

- The clock-tree and routed netlists. The targets take the placed stage until the stage is moved on in the
  tools' include.
- Scan shift, with scan enable high. The scan shift simulation covers the chains.
- Glitches and clock-domain crossings at the tile, which has three clock inputs. The core clock comes from the
  PLL box through the bypass mux, so it is no top input and is not listed. Crossings are left to the sign-off's
  crossing check.
- The inside of the slices at the tile level, the PLL and the SRAMs, which are compared at their pins only.
