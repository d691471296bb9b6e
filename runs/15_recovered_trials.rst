==========================================
Trial layouts of the recovered design (15)
==========================================

The RTL with the radix-4 multipliers and the register-group clock gates, the
shared tie cells and the placement settings of run 12 was laid out at eight
threads and judged with ``signoff run --only slack,electrical``, the own
clock check (``make check-clock``) and, on the first layout, the own power
check. Only the tree's skew bound and the setup repair's margin differ
between the layouts.

.. list-table::
   :header-rows: 1

   * - layout
     - placed cells
     - setup slow (ns)
     - hold fast (ns)
     - insertion / skew slow, derates (ns)
   * - skew bound 0.25 ns, no setup margin
     - 65,347
     - +0.042
     - +0.023
     - 2.833 / 0.675
   * - skew bound 0.15 ns
     - 65,642
     - not run
     - not run
     - 2.752 / 0.618
   * - skew bound 0.08 ns, setup margin 0.2 ns
     - not counted
     - +0.622
     - +0.035
     - 3.383 / 0.659
   * - skew bound 0.15 ns, setup margin 0.2 ns
     - not counted
     - +0.410
     - +0.028
     - 2.853 / 0.618
   * - skew bound 0.20 ns, setup margin 0.2 ns (kept)
     - not counted
     - +0.476
     - +0.046
     - 2.738 / 0.654

Power on the first layout (own check, typical corner): 72.1 mW at full
load, of which SRAMs 13.7 mW and standard cells 58.4 mW, idle 5.3% and half
rate 52.4%. Electrical sign-off passed on every layout above.

The latest sinks are registers behind the new register-group gates (a lane's
diagonal word), the earliest the FIFO SRAM and register-block flops, so the
skew comes from the added gate level. A tighter bound deepens the tree
without closing it. Synthesis gating of every enable, with rst_n and
test_mode taken as early inputs for synthesis only, gave 61,210 placed cells
with insertion 3.181 ns and skew 0.891 ns, and with sets of at least 16 bits
59,732 cells with 2.938 ns and 0.767 ns, so neither was kept.

Not run: the whole sign-off, DRC, LVS, IR drop, equivalence of the routed
netlist, and the power check on the kept layout.
