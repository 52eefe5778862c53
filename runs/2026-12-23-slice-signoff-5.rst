Sign-off of the one-lane slice
==============================

We ran ``signoff run signoff/slice.toml -j 8 --record`` (signoff 1.6d) in full on a clean checkout of 06baa46,
on the one-lane slice as the flow of that commit routes it (``runs/2026-12-23-one-lane-build.rst``). Both
modes were timed at SS, TT and FF. The run took 39 minutes on eight cores. Timing, power and IR figures rest on
the SRAMs' typical-only views, so they are estimates.

Verdict: **SIGNOFF PASS**, 28 checks passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults,
record). The new goal on ``die_area_um2`` passes at 45,827 um2. The figures are in ``runs/signoff.csv``.

Report lines::

    PASS  size         2 of 2 items passed, 52 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        36 of 36 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 1641 s
    PASS  bench        12 of 12 items passed, 1693 s
    PASS  mutants      2 of 2 items passed, 2308 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - two lanes, c3f589c
     - one lane, 06baa46
   * - Synthesized cells (size bar 126,000)
     - 95,395
     - 73,567
   * - Placed cells
     - 115,202
     - 90,014
   * - Die
     - 224.10 x 231.93 um
     - 210.06 x 218.16 um (45,827 um2)
   * - Setup slack (worst of modes and corners)
     - +19.8 ps
     - +18.5 ps
   * - Hold slack (worst, FF)
     - +9.3 ps
     - +2.9 ps
   * - Static drop (``ir_drop_pct``), limit 0.5% then 0.4%
     - 0.314% (2.20 mV)
     - 0.314% (2.20 mV)
   * - Power (``power_mw``)
     - 196.9 mW
     - 173.5 mW
   * - Clock latency, skew at the registers (SS)
     -
     - 232.8 ps, 40.3 ps
   * - Mutants caught (control)
     - 96.7% (90.0%)
     - 96.7% (90.0%)
   * - Lines, branches covered
     - 100%, 99.7%
     - 100%, 99.7%
   * - ``bench_cycles_per_atom`` at the slice's bench run
     - 3.0
     - 6.016

The slice keeps 0.086 points of its 0.4% drop share in hand (21%), against the 0.361% that the two-lane slice
read before the last grid change. Its power fell by 12% at one lane, on an area 11.8% smaller, so the power per
area under the tile's grid is about the same as at two lanes rather than the 7% less that the plan estimated.

The bench here used the workload frames of before 98301c6, whose ends differ, and the slice's own bench run
read 6.016. The throughput goal is the tile's, and the frames of 98301c6 share their first and last atoms.
The slice-level run of those frames reads 6.008, because the lanes' four-cycle period starts at another phase
in the two frames there (``tests/cases/README.rst``).

The surviving mutants are three, renumbered since the two-lane run: 27 (the clear counter's bit 2 inverted),
105 (the CUTOFF register's load condition stuck at 1) and 106 (a bank write enabled while its write stage is
idle). Their reasons stand in the README.

Hold at FF is the thinnest figure, 2.9 ps, from ``u_pair.result_word[56]`` into the pair-vector SRAM
``u_store.g_sram[0]``, a path inside the slice whose SRAM has a typical view only. Flat timing across both levels on the
same slice reads 7.0 ps of hold in ``func`` at FF (``runs/2026-12-23-one-lane-build.rst``).
