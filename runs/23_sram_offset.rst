SRAM clock offset
=================

The specification sized the SRAM clock offset from an input hold of 0.99 ns at the slow corner, while the kit's
slow Liberty gives up to 1.38 ns on ``A_ADDR`` and 1.22 ns on ``A_DIN`` (runs/21_speed_grade_census.rst). Release
2.1's routed layout (final DEF sha256 c34b05cf...) was timed again at the SRAM pins, with the SPEF files of
release 2.2's recorded sign-off run, to size the offset from the Liberty at the pins' own slews. No layout, netlist,
constraint or flow setting changed.

Runs
----

Four timer sessions, slow and fast at 6.781 and 7.398 ns, ran side by side on copies of the DEF and SPEF files in
``build/sram_offset/``, 36 to 39 s each::

    BUILD_DIR=build SRAM_CORNER=fast SRAM_DEF=build/sram_offset/mvdr.def \
      SRAM_SPEF=build/sram_offset/fast_1p32V_m40C.spef CORE_PERIOD=6.781 \
      SRAM_OUT=build/sram_offset/fast_6781.tsv openroad -no_splash -exit scripts/sram_pin_slews.tcl
    python3 scripts/sram_offset.py build/sram_offset/{slow,fast}_{6781,7398}.tsv

The sessions give sign-off's least hold slack to the picosecond (``u_sram_rn0.u_macro/A_DIN[0]``, fast, +0.0778 ns,
library hold 0.3670 ns) and the final clock report's offsets within 5 ps (0.555 to 0.639 ns). The script's tables
agree with the timer's library hold and set-up at every SRAM's worst pin to 0.1 ps::

    timer's library hold and setup at the worst pins, fast_6781.tsv: within 0.1 ps of these tables
    period 6.781 ns, setup uncertainty 0.204 ns
      lower +0.429 ns  fast  hold at A_DIN of u_sram_p0.u_macro
      lower +0.987 ns  fast  hold, request register driving the pin of u_sram_ry1.u_macro
      upper +4.502 ns  fast  read path hold of u_sram_s1.u_macro
      upper +5.954 ns  slow  setup at A_DIN of u_sram_rn0.u_macro
      window on this layout 0.429 to 4.502 ns, 0.60 +- 0.10 ns inside
      window with the request registers driving the pins 0.987 to 4.502 ns
      offsets on this layout 0.555 to 0.639 ns, the delay chains reach 1.210 ns at most (u_sram_s1.u_macro)
      offset that covers hold without delay cells at the pins: 1.10 +- 0.10 ns

Findings
--------

At the pins' slews the largest holds are 1.014 ns (``A_DIN``) and 0.807 ns (``A_ADDR``) at the slow corner, and
0.397 and 0.324 ns at the fast corner. The table's 1.38 and 1.22 ns need a clock slew of 0.6 ns, and the clock pins
see 0.037 to 0.039 ns. The 0.99 ns of the old sizing was therefore close for the data pins and high for the address
pins. What the old sizing missed is elsewhere. The clock lead at the hold check is 0.13 to 0.25 ns smaller than the
offset at the slow corner, because the derates act on the clock paths beyond the common one, and the offset shrinks
to 0.40 to 0.44 of itself at the fast corner, where the fast corner's hold then binds.

On this layout every address and data pin is driven through a buffer of repair: a hold buffer in front of all 72
address pins and 383 of the 576 data pins, and a rebuffered or slew-repaired net in front of the other 193. Hold at
the pins passes (+0.078 ns at the fast corner) on those buffers. With the request register driving the pin, hold
needs an offset of 0.968 ns at the slow corner and 0.987 ns at the fast corner.

===================================  ===========================  ===========================
figure                               specification before         this run
===================================  ===========================  ===========================
hold at the inputs, slow             0.99 ns                      1.014 ns (A_DIN), 0.807 ns
                                                                  (A_ADDR) at the pins' slews
hold at the inputs, fast             0.34 ns                      0.397 ns (A_DIN)
shortest request path, slow          about 0.45 ns                0.65 ns with repair's
                                                                  buffers, clock to output
                                                                  alone 0.33 to 0.43 ns
lowest offset, this layout           about 0.6 ns                 0.43 ns (fast)
lowest offset, no delay cells        about 0.6 ns                 0.99 ns (fast)
highest offset                       not stated                   4.50 ns (read path hold, fast)
designed offset                      0.6 +- 0.1 ns                0.6 +- 0.1 ns inside the window;
                                                                  1.1 +- 0.1 ns for no delay cells
===================================  ===========================  ===========================

What was not checked
--------------------

- The slacks' change with the offset is taken as linear, scaled by each SRAM's fast-to-slow ratio of its offset. No
  layout was built at another offset, so the bounds are estimates until the clock tree of release 2.3 is timed.
- The case of the register driving the pin takes the shortest path's clock to output and the fastest data slew of
  its group. The wire from the register to the pin is left out, which errs toward a higher bound.
- Mode scan and the typical corner were not timed here. Sign-off gives scan hold within 0.1 ps of func.
- The timer crashed when a pin's property was read after a search that found several paths (signal 11 in the
  path search). The script reads each path's figures first and searches one pin at a time.
- ``flow/clock_budget.tcl`` still carries the offset of 0.6 ns and a comment with the old sizing.
