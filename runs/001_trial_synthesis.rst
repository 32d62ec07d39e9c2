Run 001: trial synthesis and the MAC lane count
===============================================

We synthesized the complete RTL at CMAC_COUNT = 1, 2 and 3 with the
functional constraints, SS Liberty with LVT first, register names kept, and
clock gates inferred for groups of eight bits or more. Each build took about
nine seconds on four threads. The purpose was to fix the number of complex
MAC lanes so that the placed block comes nearest the planned 50,000 cells.

Cells per unit
--------------

Counts are standard cells of the flat netlist, grouped by the unit instance
that starts each cell name. The ten register files are not included.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - CMAC_COUNT = 2
   * - u_clock_reset
     - 150
     - 98
   * - u_capture
     - 2,100
     - 2,362
   * - u_sweep
     - 400
     - 429
   * - u_correlator
     - 700
     - 1,030
   * - u_accumulator
     - 3,500
     - 3,761
   * - u_deconvolution
     - 4,500
     - 4,967
   * - u_normal_equation
     - 31,000
     - 21,788
   * - u_solver
     - 4,500
     - 7,741
   * - u_sequencer
     - 400
     - 823
   * - u_ring
     - 900
     - 3,427
   * - top level
     -
     - 25
   * - total
     - 48,150
     - 46,451

The normal-equation unit is the only one that scales with the lane count:

.. list-table::
   :header-rows: 1

   * - CMAC_COUNT
     - u_normal_equation
     - total cells
     - area (um², macros included)
     - placed estimate (+10%)
   * - 1
     - 18,541
     - 42,949
     - 8,974.0
     - 47,200
   * - 2
     - 21,788
     - 46,451
     - 9,473.3
     - 51,100
   * - 3
     - 25,140
     - 49,644
     - 9,946.6
     - 54,600

A lane costs about 3,300 cells, a third of the plan's 11,000, while the fixed
part of the unit (Jacobian pipeline, tables and reciprocals) is about 15,200
against the planned 9,000. The solver and the ring node are larger than
planned (the ring's shadow and snapshot registers alone hold 393 bits each).

Decision
--------

CMAC_COUNT stays at 2, the RTL default. Its placed estimate of about 51,100
cells is the nearest to 50,000 (1 lane gives about 47,200, 3 lanes about
54,600). Nothing was added or removed to reach the figure.

Timing and other figures
------------------------

The synthesis estimate of the layout meets the 889 ps word clock with 0 ps to
spare at CMAC_COUNT = 2. The plain timing report, with ideal clocks, wires by
fan-out and no repair, shows a worst slack of -138.8 ps and a total of
-3,227.8 ps:

::

    u_deconvolution/product_real[46]$_DFFE_PP_/D   -138.77   clk_acc
    u_solver/u_engine.operand_a[0]$_DFF_P_/D       -134.57   clk_sol
    u_normal_equation/g_lane[0].u_lane.accumulator[63]$_DFFE_PP_/D   -83.67

The solver path starts on a register with a fan-out of 35 that synthesis
leaves to placement for buffering, so this figure overstates the miss. These
are the paths to watch after placement.

Synthesis inferred 500 clock gates for 3,896 register bits. SLVT is 1.4% of
the cells, far below the 35% limit. Hold, routing overflow and DRC were not
measured, since nothing was placed.
