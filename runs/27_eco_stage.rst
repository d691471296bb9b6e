============================
Release 1.2.1 ECO stage (27)
============================

``make eco ECO=1.2.1`` applies ``eco/1.2.1/netlist.eco`` to release 1.2's
routed database in the working build, whose final DEF is release 1.2's
(SHA-256 092415a1...). The patch was written by hand from the synthesis of
the patched RTL (``make eco-synth ECO=1.2.1``), by reading the cones of the
changed registers in release 1.2's final netlist and rebuilding the
difference from spares:

- the data phase of a target write reads ``hclk_up`` on three gate pins,
  which now take ``hclk_up & ~lib_wait`` from cluster 27, while
  ``config_start``, the ``hclk_up`` flop and its synchronizer keep the
  plain ``hclk_up``. The core-down term may take either, since
  ``lib_wait`` needs the core up, and keeps its pin.
- ``start_armed`` is stored inverted, and its OAI21 takes the run's start
  from cluster 31 in place of the S_RUN decode.
- the fail bits and done shared one hold term, so the fail bits' term
  loses the run's start and done gets a term of its own, from two NOR2 of
  cluster 27.
- IDCODE bits 28 and 29 are captured through an OR with the inverted and
  an AND with the plain ``state[2]``, so the two gates swap their flops and
  their shift inputs.

The first patch, before the review of the fix, left the fail bits out. Its
sign-off runs with ``--only`` passed equivalence, the RTL check, frozen,
structure, crossings, slack, electrical and clocks, and the function group
(bench, coverage, gate simulation on the synthesized and the ECO netlist,
26 of 30 and 16 of 20 mutants). The patch with the fail bits first failed
equivalence::

    FAIL  equiv        5 of 6 items passed, 204 s
        fail registers: 1 of 7529 registers' next states differ from the synthesised netlist: u_mbist.done

because the hold term moved for the fail bits also held done, which must
still clear when a run begins. With done's own term the stage gives::

    eco: 43 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

in 17 s, with no cell added, moved, resized or removed. Sign-off with
``--only equiv,rtl,frozen,structure,crossings,slack,electrical`` on it::

    PASS  structure    7 of 7 items passed, 33 s
    PASS  crossings    11 of 11 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  frozen       9 of 9 items passed, 146 s
    PASS  electrical   37 of 37 items passed, 205 s
    PASS  slack        84 of 84 items passed, 206 s
    PASS  rtl          7 of 7 items passed, 441 s

Frozen reports 0 cells added, removed, resized and moved and 44 nets
rerouted. Setup is +0.275 ns at slow and hold +0.074 ns at fast, release
1.2's figures, since the new paths run at ``hclk``'s 20 ns or are short.
The ECO's scan chain 7 traces to 260 flops (``scripts/scan_chains.py``),
two more than in release 1.2, and the other chains are unchanged. The
views (``make eco-views``) then hold the spare table with 13 spares used.
