Run 027: the compact derivative
===============================

Release 1.5 adds a compact derivative of the 72 GBd block: release 1.4's
72 GBd RTL in a die at most 120 um tall and 17,000 um². This run designed
its floorplan, had the plan reviewed, laid it out twice, and signed off the
second layout. Both layouts were built in the working tree on eight threads
(``make compact``); each took about two minutes from netlist to GDS.

Netlist
-------

``make compact-synth`` synthesizes the handshake ECO's patched sources
(``build/handshake/src``) with no choices file, as a new base: 45,615 cells
with 8,499 flops, against 45,805 for the 72 GBd release's synthesis, which
follows the frozen design's operator choices. The deconvolution's
multipliers came out with 4,786 cells against 4,916. eqcheck proves every
unit and the top equal to the patched RTL, and the routed netlist equal to
the synthesized one (``make compact-equiv``)::

    EQUIVALENT normal_equation (21 s)
    EQUIVALENT top (1 s)
    EQUIVALENT compact_final (28 s)

Floorplan
---------

Three banks in a column need 119.68 um of core against the 114.48 um that a
120 um die leaves, so the banks stand two to a column in two column pairs,
with the stores in one column east of them (floorplan notes, Compact
derivative). The core is 136.944 x 114.480 um at 64.5% starting
utilization, the die 141.264 x 118.800 um (16,782.2 um²). The block's
macro, floorplan and spare scripts took settings for the new arrangement;
the 72 GBd placed design and the 80 GBd grade's placed and routed designs
were rebuilt with the changed scripts and came out byte for byte as before.

Two faults showed in the first placements and were fixed in the shared
scripts: spare clusters could land where the rows are cut 2.64 um around
the banks (the search took the 2 um halo), and a cluster's search left out
the tie cell's width, so a flop at a row's end could overlap an end cap.
The 80 GBd grade keeps its old search so that its base rebuilds as
released.

Review
------

One reviewer, given the specification and the plan, found six faults (C32
to C37 in the design review): the plan's regions could not hold the
equation lanes at the planned density (high), the floorplan check still
held the block's targets (medium), and four errors of text and figures
(farthest sinks, ring pins, spare grid pitch, clocked spare flops at
placement). The plan's text was corrected, and the check now reads the
derivative's settings.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - figure
     - a: spare flops clocked from the start
     - b: spare flops on no clock, after the tree
   * - spare flop
     - SDFHx1 on its domain's root clock net, on a chain
     - SDFHx1, every input tied low
   * - placed utilization (floorplan check)
     - 66.9%
     - 66.7%
   * - hold buffers
     - 4,389
     - 3,209
   * - global route overflow, tightest area
     - 0, 102% at (87.8, 73.0) um
     - 3 tracks on M6, 102% at (51.3, 73.0) um
   * - detailed route violations
     - 0
     - 0
   * - setup WNS func SS, router's extraction
     - 93.5 ps
     - 36.0 ps
   * - hold WNS func FF, shift FF
     - 8.9 ps, 4.2 ps
     - 10.2 ps, 8.2 ps
   * - insertion clk_word, clk_acc, clk_sol
     - 290.5, 301.6, 298.4 ps
     - 305.6, 306.8, 304.7 ps
   * - skew clk_word, clk_acc, clk_sol
     - 19.2, 41.4, 33.0 ps
     - 13.5, 17.1, 16.3 ps
   * - worst crossing pair
     - 28.7 ps
     - 13.6 ps
   * - sign-off equivalence
     - fails: 54 of 8,563 registers undecided, all spare flops
     - passes (6 of 6 items, 122 s)

Attempt a put an SDFHx1 in each cluster from the start, clocked from the
ungated root net of the domain of the nearest register and stitched into a
chain of that domain, so that a used spare keeps full scan and needs no new
clock wire (design review, C24). Placement and its repair completed with
the flops in place. Sign-off's equivalence check then stopped on them::

    ERROR equiv        5 of 6 items passed, 449 s
            error registers: 54 of 8563 registers' next states are undecided: spare_04_flop_0, spare_06_flop_0, ...

The spare flops have no counterpart in the RTL, and most of them sit on the
divided clocks. The check has no setting for such registers. The trees
also came out with twice the skew of clk_acc and clk_sol of attempt b and
1,180 more hold buffers, with the same netlist and floorplan. Attempt b
keeps the scan flop but leaves it on no clock and places it after the
tree, as in the 80 GBd grade: an ECO that uses it connects its clock to a
leaf and may splice it into a chain, in metal. We took b.

Attempt b's least setup margin is on the deconvolution's multiplier, from
``term_minus_sin[2]`` to ``product_imag[46]``, where the launching flop's
clock arrives 46 ps after the capturing one's::

    291.4  291.4   clock network delay (propagated)
    ...
    245.0 2022.8   clock network delay (propagated)
     36.0   slack (MET)

Sign-off's extraction gives the same path 56.0 ps. It meets timing at SS
with the 27 ps uncertainty and was left as it is. In the 72 GBd release
layout the worst path is elsewhere (core_ready to the snapshot, 109.5 ps);
we did not compare the two multipliers' delays.

Checks
------

The project's checks passed on attempt b's final layout (``make
compact-checks``): clock report and crossing report at SS and FF with
every pair between the three synchronous clocks (no multicycle path),
SLVT 0.9% of 53,670 cells, the scan shift simulation of 16 chains over
8,499 flops, and the four-state reset check on the RTL and the final
netlist. The floorplan check passed on the placed design and failed, as it
must, on both fault sets::

    checked: 71 spare clusters, 781 spare cells, farthest register 19.7 um (u_normal_equation.u_jacobian.hold_sum_d_imag\[9\]$_DFFE_PP_)
    checked: utilization 66.7%, core 136.94 x 114.48 um, 10 macros, 16 chains over 8499 flops
    floorplan check: passed
    floorplan check failed on the faults, as it must
    floorplan check failed on the spare faults, as it must

The sign-off configuration first took the bump feed points of the common
file, which are the block's, some of them off the derivative's die. That
run was stopped before its IR check, and each outline now has a file of
feed points; ``make compact-bumps-check`` holds the derivative's to the
layout flow's and failed on a copy with one point moved.

Sign-off
--------

``signoff run signoff/fulnek_txcal_compact.toml -j 4 --record`` on attempt
b's layout, in the working tree at commit 2ac8136 (155 minutes, beside a
short run of the timing, power and IR checks and a CI run)::

    PASS  equiv        6 of 6 items passed, 122 s
    PASS  slack        36 of 36 items passed
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fulnek_txcal_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst slacks were 56.0 ps of setup (func, SS, the deconvolution path
above) and 4.3 ps of hold (shift, FF, tap_data[123] to its port register),
IR drop 1.51% on VDD (at bank 2) and 2.10% on VSS (at a clk_word leaf in the
west strip), 61.6 mW on the workload at TT, coverage 95.7% of lines and
92.6% of branches, mutants 28 of 30 and 19 of 20. ``make compact-handoff``
wrote the hand-off views and checked their timing against sign-off's
within 1 ps. ``make compact-netlist-sim`` ran the 12 bench runs on the
routed netlist in the simulator, all passing; on a copy with trim_update's
inverter turned into a buffer the workload and common runs failed, as they
must.

After the record rows were committed, ``signoff run
signoff/fulnek_txcal_compact.toml -j 3 --release`` in the working tree (121
minutes, beside the clean clone below)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulnek_txcal_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` in a clean clone of commit 92579f3 built the 72 GBd chain,
the 80 GBd chain and the derivative side by side, and its three release
layouts came out byte for byte equal to those of the working tree that were
signed off (``cmp`` of the final DEFs). The derivative's project checks,
floorplan checks and 12 netlist bench runs passed there, and the whole
command passed (148 minutes, exit 0)::

    PASS signoff-handshake-release
    PASS signoff-80g
    PASS signoff-80g-handshake-release
    PASS signoff-compact
    PASS checks-72g
    PASS checks-80g
    PASS checks-compact
    PASS proofs-72g
    PASS proofs-80g

with SIGNOFF PASS for the derivative (29 checks, record 20 of 20), the 72
GBd release layout (30), the 80 GBd base (29) and the 80 GBd release layout
(30).

.. list-table:: The derivative beside the 72 GBd release layout (release 1.4: sign-off and project checks of run 026)
   :header-rows: 1

   * - figure
     - 72 GBd block
     - compact derivative
   * - die, core (um)
     - 126.576 x 164.160, 122.256 x 159.840
     - 141.264 x 118.800, 136.944 x 114.480
   * - die area, core area (um²)
     - 20,778.7, 19,541.4
     - 16,782.2, 15,677.3
   * - placed utilization (cells, taps and macros over the core)
     - 55.9%
     - 70.0%
   * - synthesized cells, placed cells (no taps or fill)
     - 45,805, 53,147
     - 45,615, 53,670
   * - hold buffers
     - 3,408
     - 3,209
   * - spare cells
     - none
     - 852 in 71 clusters
   * - wire length
     - 309.5 mm
     - 308.4 mm
   * - setup slack (SS), hold slack (FF)
     - 109.5 ps, 8.6 ps
     - 56.0 ps, 4.3 ps
   * - insertion clk_word, clk_acc, clk_sol
     - 306.4, 308.8, 305.0 ps
     - 305.6, 306.8, 304.7 ps
   * - skew clk_word, clk_acc, clk_sol
     - 22.0, 37.5, 35.3 ps
     - 13.5, 17.1, 16.3 ps
   * - worst crossing pair skew
     - 24.3 ps
     - 13.6 ps
   * - IR drop VDD, VSS
     - 1.56%, 2.24%
     - 1.51%, 2.10%
   * - power (workload, TT)
     - 61.4 mW
     - 61.6 mW

Not done here: the ring hop with its real load, the IR drop with the
chip's own bumps, and a timing of scan capture, as for the block. All
timing figures rest on the register files' typical-only view and are
estimates.
