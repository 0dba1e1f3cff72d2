Speed grade
===========

The block has a second grade at 147.456 MHz (12 x 12.288 MHz, 6,144 times the 24 kHz sample rate) for chips
whose DSP cluster runs from the 12x audio clock. The grade has the same RTL, function, register map, ID, ports,
pins and outline as the product. Only the core clock's period and what follows from it differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product
     - 147.456 MHz grade
   * - Core period
     - 7.398 ns (135.168 MHz)
     - 6.781 ns (1/147.456 MHz is 6.7817 ns, rounded down)
   * - Setup uncertainty of ``clk``, 3% of the period rounded up to the picosecond
     - 0.222 ns
     - 0.204 ns
   * - Bound of every crossing and of ``rst_n`` (set_max_delay), in modes func and scan
     - 7.398 ns
     - 6.781 ns
   * - Eight-sample hop at 24 kHz (333.33 us)
     - 45,056 core cycles
     - 49,152 core cycles
   * - Frame goals
     - one frame within 45,056 cycles, last output within 32,000 cycles of the first input
     - the same cycle counts, stricter in time

Everything else is the product's: hold uncertainty 50 ps, ``hclk`` at 20 ns, scan shift at 40 ns, port budgets
of 2.6 and 3.3 ns on the bins and 9 and 10 ns on AHB, the slow corner with 5% OCV and hold at the fast corner too,
skew of 0.6 ns and insertion delay of 2.7 ns, the utilization, IR-drop and rule-report targets. The cycle counts of
the crossings and resets at each period are given in Clocks, resets and modes.

Constraints
-----------

One set of constraint files serves both grades. ``constraints/func.sdc`` and ``constraints/scan.sdc`` take the core
period from the environment variable ``CORE_PERIOD`` and fall back to the product's 7.398 ns. The setup
uncertainty and the bounds of the crossings and of ``rst_n`` are computed from that period in both files.

One layout serves both grades. From release 2.3 synthesis, placement, repair, the clock tree, routing and the ECO
stage all run at the grade's 6.781 ns (``FLOW_CORE_PERIOD`` in the Makefile), and the product's clock passes on
the same layout with the margin that follows. ``make views`` writes the mode constraints of both grades
(``mvdr_func.sdc`` and ``mvdr_147m_func.sdc``, with their scan counterparts). The timing models do not depend on the
period, so one set serves both.

Sign-off configurations
-----------------------

``signoff/mvdr.toml`` (configuration ``mvdr``) and ``signoff/mvdr_147m.toml`` (configuration ``mvdr_147m``) each
include their own limits file and ``signoff/mvdr_common.toml``, which holds the modes, the SRAM views, the files,
the crossings, scan, the allowances, the second testbench build, the rebuilt views and the supply feed points.
Each sets the core period for its modes' constraints. The grade's design description
``designs/mvdr_147m.json`` is ``design.json`` with the core clock's period and target at 6.781 ns, written by
``scripts/grade_design.py`` (``make grade-design``). A test and a CI step fail when it falls behind
``design.json``. The testbench takes the core period from the sign-off command's ``+period_ns`` and derives every
clock-dependent figure from it.

From release 2.3 one layout passes the whole sign-off of both configurations, with a worst setup slack of
+0.374 ns at 6.781 ns and +0.973 ns at 7.398 ns, in the same path of the write-back (runs/24_release_2_3.rst).
Release 2.2 signed off the grade's function checks alone, on release 2.1's layout, which misses setup at 6.781 ns
(runs/21_speed_grade_census.rst).
