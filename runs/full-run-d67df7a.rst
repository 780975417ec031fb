Clean run at d67df7a, not finished
==================================

``make NUM_THREADS=12 signoff`` on a clean clone of commit d67df7a with an
empty ``build/``, started 03:57 UTC on 2026-12-29. Beside it ran scratch
runs at 3 threads (records top-eco-parasitics, top-far-sinks and
top-trunk-branches). The commit has the fixes of full-run-f4494b0's ECO
(fence edge, skew buffer names) and the unfenced epoch sequencer. The
machine was replaced while the top's sign-off was running, and the build
folder went with it, so this record holds only the figures read from the
logs while the run went on. There is no sign-off verdict for either level.

Figures read
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - head ECO
     - setup +9.7 ps, hold +7.6 ps, 0 markers (the head's sign-off was not
       read)
   * - top detailed route
     - 0 markers
   * - top func ECO, clock groups on the extracted wires
     - 521.5 to 621.5 ps before the balance (latest
       ``u_read_merge.u_spare_gate``, which set the target), 602.0 to
       625.7 ps after it
   * - forwarded clocks in the ECO
     - ``m_axi_aclk`` 617.9 ps after 3 delay buffers (its port registers at
       613.6 ps); ``m_axis_aclk`` 623.2 ps after the 5 delay buffers that the
       tree stage and global route had given it (registers at 604.8 ps), which
       the ECO cannot take out
   * - top func ECO, flow's timing
     - setup -66.7 -> -40.2 ps (``g_bank[4].signature[9]``), hold -18.6 ps,
       2 slew pins, 0 markers
   * - top shift pass
     - finished
   * - top sign-off, IR drop
     - FAIL: VDD 2.96%, VSS 3.42% against the top's 2% share (record
       top-route-d1f94b3 had 1.32% and 1.71%)

What is open
------------

The IR drop failure is new and its cause was not traced before the build
was lost. The stream port ran 18 ps after its registers, so the outputs'
hold at FF was likely to fail again. The clean run of the next commits
(record full-run-2936244) repeats this run with the per-clock lead and the
``TABLE_CMD`` mend, and is where both are judged.
