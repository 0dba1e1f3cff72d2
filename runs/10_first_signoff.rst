First whole sign-off runs
=========================

Three whole runs of ``signoff run signoff/mvdr.toml -j 4`` were made on routed layouts of the 69,775-cell
netlist. The first two found the faults below; the third is the recorded run (``--record``, runs/signoff.csv).
Each run took about 50 minutes on four threads.

Run trial2: the trunk, before the fixes
---------------------------------------

The layout had the designed clock trunk, the old layer adjustments and the 0.3 ns SRAM clock offset (setup +0.492 ns,
fast hold +0.056 ns by the router's estimate). Every check passed but these, apart from rows of signoff/pending
under which nothing failed any more::

    OPEN  electrical   12 of 19 items passed
          fail slew/func/slow_1p08V_125C: 80 pins over; worst u_sram_s0.u_macro/A_BIST_DIN[63] 1.567 ns (at most 0.5952)
          fail port_buffers: 141 ports meet logic with no buffer or pad between: haddr[2], haddr[3], ...
    OPEN  slack        39 of 42 items passed
          fail removal/scan/fast_1p32V_m40C: -0.066193 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_PN0_/RESET_B
    OPEN  drc          3 of 4 items passed
          fail rule/NW.b1: 262 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
               at (1987.28, 917.37) in mvdr, (2230.70, 1196.97) in mvdr, ...

Causes and fixes:

* Synthesis had buffered the tie cells of each SRAM's BIST inputs, so one buf_1 drove eight pins spread over
  the whole 784 um edge, and repair leaves constant nets alone. The placement stage now removes buffers behind
  ties and gives every tied pin a tie cell, which repair shares among neighbours.
* No port had a buffer of its own. The placement stage now buffers every port that switches.
* In shift mode ``test_mode`` takes ``rst_n`` past the synchronizer, whose own flops take the pin directly, and
  their removal check saw the raw pin against a clock late by the whole tree. The functional constraints leave
  removal of ``rst_n`` to the synchronizer, so repair never saw it. A delay cell (sg13g2_dlygate4sd3_1) now
  stands in front of those reset pins. The input buffer alone left -0.049 ns in run trial3.
* The NW.b1 markers lay at the SRAM edges where cell rows started 2 um away, and between back-to-back SRAMs
  1.64 um apart, whose n-wells are on different nets. Rows now keep 4 um from the SRAMs, and the SRAMs of a
  stack stand 6 to 7 um apart since their pin edges moved onto the routing grid.

Run trial3 (ports buffered, 4 um halo) confirmed the port buffers and left the slew and removal misses above;
it was stopped before its decks finished, once the next layout was ready.

Recorded run
------------

The layout of commit 3988043: calibrated global routing (one gcell one track over, routed with
``ROUTE_TRIAL=1``), the clock trunk with the 0.6 ns SRAM clock offset, and the fixes above. The router's own figures
before sign-off were setup +0.491 ns (slow), hold +0.148 ns (slow) and +0.046 ns (fast), and no marker of
detailed routing. The first attempt at this run was cut off with the machine, after 25 checks had passed and
before the decks, gate-level simulation and mutants had ended. The layout was rebuilt from the same commit
(same placement and final DEF hashes, same router figures) and the whole run was made again, in 45 min 53 s.

It passed every item of 29 checks. Its two failures were the pending rows of the first run: the NW.b1 markers
are gone with the 4 um halo, and the record row only stood until this run wrote runs/signoff.csv. Both rows were
then removed. The sign-off report's lines are in runs/signoff_excerpts.rst, and the figures in runs/signoff.csv.

::

    FAIL  drc          3 of 4 items passed, 2257 s
            fail pending/*: nothing fails under the pending row mvdr:drc: remove the row
    PASS  gatesim      24 of 24 items passed, 2567 s
    SIGNOFF FAIL mvdr (not signed off): 29 passed; failed: drc, record; not applicable: frozen, levels, faults

=====================  ======================  ======================
figure                 trial2                  recorded run
=====================  ======================  ======================
setup slack, func      +0.517 ns               +0.517 ns
hold slack             -0.066 ns (removal)     +0.0596 ns (fast, SRAM input)
electrical misses      7 items                 0
DRC                    262 NW.b1               0 markers
LVS                    clean                   clean
IR drop, VDD / VSS     not run                 0.243% / 0.205%
power                  62.7 mW                 63.2 mW
=====================  ======================  ======================

Not run
-------

No ECO round was needed for timing, so the ECO stage only repaired what the router's extraction showed (fast
hold) and rerouted the nets it touched.
