=========================
Release run of 1.2.1 (29)
=========================

``make signoff RELEASE=1`` on a clean checkout of commit 1f8b7ab in an
empty build folder. The make built release 1.2 from the frozen sources and
its views, applied the ECO and built its views and patched sources, then
signed off both configurations side by side at the release bars, six
threads each, each followed by its own checks with three threads. It took
69 minutes and exited 0.

The final DEFs are byte for byte those of runs 23, 25 and 28 (release 1.2,
SHA-256 092415a1...) and of runs 27 and 28 (release 1.2.1, SHA-256
900d8369...)::

    SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ace_1.2.1: 32 passed; not applicable: levels, faults

The record checks held both runs' figures within 2% of run 23's and run
28's (18 of 18 items each), and the rebuilt checks held the ten committed
views of each release equal to the rebuilt ones. Release 1.2.1's frozen
check and goals again gave no cell added, removed, resized or moved and 44
nets rerouted. DRC, without the extra rules, ended 19 and 22 minutes into the two runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - own check
     - bar
     - release 1.2
     - release 1.2.1
   * - scan shift, flops in 8 chains
     - every chain
     - 7,458
     - 7,460
   * - MBIST through the TAP
     - 11 SRAMs, planted faults
     - PASS
     - PASS, queued run kept
   * - clock insertion / skew at slow with derates
     - 3.0 / 0.6 ns
     - 2.546 / 0.587 ns
     - 2.546 / 0.587 ns
   * - flops behind clock gates
     - 90%
     - 97.0% (7,295 of 7,520)
     - 97.0% (7,295 of 7,522)
   * - total power at full load / idle / half rate
     - 63.5 mW standard cells / 15% / 60%
     - 72.0 mW / 5.0% / 52.4%
     - 72.0 mW / 5.0% / 52.5%
   * - utilization
     - 53.5%
     - 51.91%
     - 51.91%
   * - spares
     - 150 um
     - 141.6 um
     - 141.6 um, 13 used, free clusters 209.9 um

Both four-state checks passed with no unknown control output, and every
own check passed on both layouts (16 of 16). Setup +0.275 ns at slow and
hold +0.074 ns at fast, static IR drop 0.59% on VDD and 0.52% on VSS, and
standard-cell power 58.3 mW are the same on both layouts. Not run here: the
own checks on damaged inputs (``make check-faults``), which CI and the
working build run, and DRC with the kit's extra rules, which run 28 ran on
the same GDS.
