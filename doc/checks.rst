Project checks
==============

Sign-off measures timing, power, layout and the testbench. The scripts here
cover the targets of the specification that it does not measure: the clock
tree figures, the crossing report, the SLVT share, scan shift through every
chain and the four-state reset check. ``checks.mk`` gives each one a make
target, and ``make checks`` runs them all on the final layout. Each script
exits non-zero on a miss and also when it cannot run, for example on a
missing layout, SPEF, netlist, chain report or clock.

Utilization has no script of its own, because the placement check already
holds the placed design to the floorplan's utilization band.

Inputs
------

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - used by
   * - ``CHECK_LAYOUT``
     - ``build/layout/6_final.def``
     - clock report, crossing report, SLVT share
   * - ``CHECK_SPEF``
     - ``build/layout/6_final.spef``
     - clock and crossing reports (empty for placement parasitics)
   * - ``CHECK_NETLIST``
     - ``build/layout/6_final.v``
     - scan shift, reset check on the netlist
   * - ``CHECK_CHAINS``
     - ``build/pnr/scan_chains.tsv``
     - scan shift (the stitch report of the layout flow)
   * - ``CHECK_CROSSING_SDC``
     - ``constraints/fulnek_txcal_func.sdc``
     - crossing report
   * - ``SDC_PREFIX``
     - ``constraints/fulnek_txcal_``
     - clock report (the mode's SDC is the prefix, the mode and ``.sdc``)

``make eco-checks`` and ``make g80-checks`` run the same checks on the
ECO's layout and on the 80 GBd grade's, with these variables pointed at
them. The four-state reset check's bench runs clk_word at 0.888889 ns for
both grades; it simulates without delays, so the period sets only the time
scale.

Before routing, the checks can be pointed at a placed DEF with
``CHECK_SPEF=``. Figures from placement parasitics or ideal clocks are only
a trial and never stand for the final layout.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - limit
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - late arrival of each clock's rising edge at every register and macro
       clock pin, skew in each domain, skew at every register pair that
       crosses between the three synchronous clocks, slew at every pin of
       the clock nets
     - insertion 350 ps (clk_word) and 420 ps (clk_acc, clk_sol), skew 80 ps,
       slew from ``set_max_transition -clock_path`` in the SDC
   * - ``crossing-report``
     - ``scripts/crossing_report.tcl``, ``scripts/crossing_table.py``
     - every register pair between clk_word, clk_acc and clk_sol in all six
       directions, with clock arrivals, skew, and setup and hold slack at SS
       and FF, and a summary by direction
     - skew 80 ps, no negative slack, at least one pair in each direction,
       no exception between the clocks except a multicycle path with a
       written reason
   * - ``slvt-share``
     - ``scripts/slvt_share.py``
     - share of kit standard cells whose master ends in ``_SL``, without
       fill, tap and decap cells and macros
     - 35%
   * - ``scan-shift-sim``
     - ``scripts/scan_shift_sim.py``, ``tests/scan/scan_shift_tb.sv``
     - a random pattern shifted through all 16 chains at once in shift mode,
       and the clock pin of every scan flop in both phases of scan_clk
     - every bit arrives after exactly its chain's length, inverted when
       the length is odd, and no clock pin is unknown
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.py``, ``tests/reset/reset_xcheck_tb.sv``
     - four-state simulation of the RTL and of the netlist from an unknown
       start
     - no control output unknown

Clock report
------------

The script reads the layout, the Liberty of one corner and the mode's SDC,
sets every clock propagated and takes the derates from the SDC. Insertion
delay and skew are judged in func at SS, and the clock slew in every run of
``CHECK_CORNERS`` (SS and FF) and ``CHECK_MODES`` (func and shift).

- Insertion delay is the late arrival of the clock's rising edge at the pin,
  from the clk_word port. For clk_acc and clk_sol it includes the path
  through the divider gates, since the timer carries the master clock's
  latency into a generated clock.
- Skew in a domain is the spread of those late arrivals.
- A crossing pair is a capture register that some path from another of the
  three clocks reaches, with each register of the launching clock in its
  fan-in. Its skew is the capture arrival minus the launch arrival, both
  late, without credit for the common path. Clock gate enable checks have no
  capture register and are left to the crossing report.
- Clock tree pins are all pins on the nets that the timer marks as clock
  nets: buffers, gates, the root muxes and the clock pins.

A pin reached by none of the three clocks fails the run. The per-pin
arrivals, the register pairs and the slews are written beside the report as
``.pins.tsv``, ``.pairs.tsv`` and ``.slew.tsv``.

The functional SDC has no clock-path slew limit at present, so the slews are
reported and not judged. A ``set_max_transition -clock_path`` line in the
SDC makes them a check at every corner and mode.

Crossing report
---------------

The report lists every pair of a launching and a capturing register between
clk_word, clk_acc and clk_sol, in all six directions. Each corner of
``CHECK_CORNERS`` (SS and FF) runs in a timing session of its own, because
one session with several corners mixes the latencies of the generated
clocks. ``scripts/crossing_report.tcl`` writes a table of pairs for each
corner, and ``scripts/crossing_table.py`` joins the tables into
``crossing.txt``.

- For each direction, one search lists every endpoint that the launching
  clock reaches. The registers of that clock in the fan-in of those endpoints
  then get a search of their own into the capture clock, which gives the
  worst path to each endpoint. An endpoint that no launching register
  reaches fails the report.
- A pair is named by its two clock pins. A register file's read clock and a
  clock gate can be the capturing end. The setup and hold slacks of a pair
  are the worst over the endpoints that it reaches, for example all address
  bits of one read port.
- The clock arrivals are late arrivals of the rising edge, as in the clock
  report, and the skew is the capture arrival minus the launch arrival,
  without credit for the common path. The derates are in the slacks.

The report begins with a summary by direction: the number of pairs and of
distinct launching and capturing clock pins, the skew of largest magnitude,
and the worst setup and hold slack at each corner. It then lists the
multicycle paths with their reasons, or says that there are none, and then
the pairs, one row each. It fails when a pair's skew is over 80 ps or a
slack is negative at either corner, when a direction has no pair, and when a
pair is found at one corner only.

``make handoff`` runs the same report on the final database, timed on the
hand-off SPEF (sign-off's extraction) instead of the router's, and keeps it
with the hand-off views as ``fulnek_txcal_crossings.txt``.

Every exception command of the SDC is recorded as it is read. Any false
path, clock group, maximum or minimum delay that can reach from one of the
three clocks to another fails the report, and so does any
``set_disable_timing``. A multicycle path must have a comment directly above
it, which is printed as its reason. Pairs whose capture endpoints it reaches
are marked in their rows.

Scan shift
----------

The chain lengths come from the stitch report of the layout flow. The
bench holds ``scan_mode`` and ``scan_en`` high, drives each ``scan_in`` from
the falling edge of scan_clk and samples each ``scan_out`` at the next
falling edge. Before a chain has filled, its output must still be unknown,
and from then on it must equal the bit shifted in one chain length earlier.
A failing chain is reported with the lag at which its output does match.

The bench also reads the clock pin of every flop in the stitch report, a
quarter period after each rising edge of scan_clk and at each falling edge.
A pin that is unknown (x or z) at either time fails the run, and the first 20
are listed with their chain and position. Without this a chain behind a clock
gate whose enable is unknown would pass, because the simulator takes a rise
from 0 to unknown as a clock edge. ``scripts/scan_shift_sim.py`` fails before
the simulation when a flop of the stitch report is missing from the netlist
or is not a scan flop.

The netlist runs on the kit's combinational cell models, referenced where
the kit installs them. The kit's flops and latches are built from UDPs that
update in the active region, and a chain of them races at zero delay, so
``tests/models/asap7_seq.v`` replaces the kit's sequential file with models
that update with nonblocking assignments, the clock gates included.
``scripts/sim_cells.py`` maps the LVT and SLVT cells of the netlist onto
those RVT models at run time.

Reset check
-----------

The bench starts from an unknown state with both resets asserted at time 0
for exactly their minimum lengths from the specification's *Resets* section.
It then runs clk_word, ring_clk at a random phase, random tap words and
samples, and a strobe every other word cycle.

The core's outputs (``ofs_code``, ``trim_update``, ``trim_delay``,
``trim_gain`` and ``trim_clk``) are judged from the clock edge at which
``rst_n`` rises, and the ring outputs (``ring_out_frame`` and
``ring_out_data``) from the edge at which ``ring_rst_n`` rises, so the core's
outputs are judged while the ring reset still lasts. The bench samples them
at every falling edge of both clocks until 4,096 clk_word cycles after both
resets have ended. It also reads ``trim_update``, ``trim_delay`` and
``trim_gain`` at every rising ``trim_clk`` edge, before the trim registers
take their next values, so it sees what the DAC latches.

The run fails on one unknown bit in any sample, on ``trim_update`` high at a
``trim_clk`` edge while any code bit is unknown, and when no ``trim_clk``
edge follows the core reset. The report gives, for each output, the number
of unknown samples and the times of the first and last.

Spare cells
-----------

The 80 GBd grade's layout holds 101 clusters of spare cells, named
``spare_*`` (Floorplan, Spare cells), and the compact derivative's 95
(Floorplan, Compact derivative). The derivative's spare flop is an SDFHx1
scan flop with every input tied low, the clock and scan enable included, so
the checks treat it as the grade's plain spare flop. Each check treats them
as follows.

.. list-table::
   :header-rows: 1

   * - check
     - spare cells
   * - SLVT share
     - counted among the cells like any other (all LVT), and their number is
       printed
   * - clock report
     - spare flops have their clock pins tied low, so no clock reaches them
       and they are no sinks; their number is printed
   * - crossing report
     - on no clock, so in no pair; their number is printed
   * - scan shift
     - not in any chain; the simulation shifts the 16 chains of the stitch
       report, which lists only scan flops
   * - reset check
     - judges the block's outputs, which no spare drives
   * - hold buffers by side (``scripts/hold_buffer_paths.tcl``)
     - spare flops are left out by name, with their number printed, since
       their clocks trace to neither root mux
   * - floorplan check
     - spare gates count toward the utilization; reach from every register,
       and no spare a scan flop

Sign-off needs no entry for them: the structure, equivalence and crossing
checks passed on the base with its spares as they are (run 019), and on the
compact derivative (run 027). With the derivative's spare flops clocked from
the start, sign-off's equivalence check left 54 of the 71 undecided (run
027, attempt a); they are not clocked in the layout that is signed off.

Hand-off check
--------------

``make handoff-check`` (``flow/handoff_check.mk``) reads the views of
``make handoff`` as lane integration will. It fails on a miss and on any
view, figure or report line that it cannot read, and runs outside CI, after
a whole sign-off run. ``make handoff`` deletes the old manifest first, runs
the check once the views are written and writes the manifest only when it
passes, so a failed check fails the hand-off and leaves no manifest.

- Timing (``handoff-check-timing``). Each plain SDC, one per mode and corner,
  is read in an OpenSTA session of its own with the hand-off netlist, the
  hand-off SPEF and the kit's Liberty of that corner, with the register files'
  typical view at every corner. The worst setup and hold slack must be within
  1 ps of the figures in ``build/signoff/full/report.json``, whose run must
  have read the same final DEF and SDCs. Every endpoint must also be within
  1 ps of its slack under the source SDC in the session that wrote the plain
  one, so a constraint that ``write_sdc`` dropped shows as a moved endpoint.
- Views (``handoff-check-views``). Every port of the hand-off netlist has a
  pin in the abstract, on the edge and layer that the pin table of the
  floorplan note gives it (section Pins), and VDD and VSS have pin shapes on
  M8 and M9. Every bit of the timing models at SS, TT and FF carries the arcs
  in the table below.

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
     - related pin
   * - tap_data, smp_data, smp_tag, smp_strobe
     - setup_rising, hold_rising
     - clk_word
   * - ofs_code
     - rising_edge
     - clk_word
   * - trim_delay, trim_gain, trim_update
     - rising_edge
     - clk_word
   * - trim_clk
     - combinational
     - clk_word
   * - ring_in_data, ring_in_frame
     - setup_rising, hold_rising
     - ring_clk
   * - ring_out_data, ring_out_frame
     - rising_edge
     - ring_clk

The models relate the trim outputs to clk_word, the only clock port of their
domain, and give trim_clk as a combinational arc from clk_word. The budget of
the trim outputs against trim_clk at its pin is therefore the difference of
the two arcs. The port arcs start or end at port registers and pass through
no register file, so they do not rest on the register files' typical-only
view. The slack figures of the timing check do wherever the worst path
touches a register file (setup at SS runs from one bank's read data to its
write data), so those figures are estimates.

In shift mode scan_en is held at 1, and OpenSTA then passes no rising edge
through the kit's clock gates, whose rising CLK to GCLK arc is conditioned
on the enables. The registers behind every gate would be left untimed. Both
timer sessions therefore read the sequential cells from copies that
``scripts/icg_liberty.py`` writes without that condition, which is how
sign-off times them too.

On the views of run 011 the timing check passed in both modes at SS, TT and
FF, with every figure and every endpoint within 0.001 ps. The views check
passed on every signal pin and arc and failed on the supply pins, which the
abstract then had on M9 alone. The hand-off now adds the M8 straps as pins,
and on its views both checks pass (VDD with 14 shapes on M8 and 19 on M9,
VSS with 13 and 19). The timing models are written on the hand-off SPEF, the
same extraction that the timing check reads.

``make handoff-check-selftest`` passes only when both checks fail on bad
inputs for the planted reason: the func SDC at SS read together with
``tests/cases/handoff_uncertainty.sdc``, which raises the setup uncertainty
to 30 ps, and copies of the abstract and the SS model from
``tests/cases/handoff_view_faults.py`` with a tap pin moved to the east edge,
an offset code pin on M5, a trim gain pin left out, the M8 shapes of VDD and
VSS removed and the setup arc of smp_strobe removed.

Self-test
---------

``make checks-selftest`` runs each check on a bad case and passes only when
every one fails with the expected message.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected failure
   * - missing layout
     - a DEF that does not exist
     - the clock report cannot run
   * - slow clock root
     - ``tests/cases/clock_slow_tree.v`` with eight hold buffers ahead of the
       divider gates
     - clk_word insertion delay over 350 ps
   * - excluded crossing
     - ``tests/cases/crossing_false_path.sdc``
     - a false path from clk_word to clk_acc, and a multicycle path without
       a reason
   * - late capture register
     - ``tests/cases/crossing_late_capture.v`` and ``.sdc``, with registers
       of the three clocks crossing in all six directions and one clk_sol
       register behind four hold buffers on its clock
     - skew of that pair over 80 ps at FF (and at SS)
   * - missing direction
     - ``tests/cases/clock_slow_tree.v`` with its own SDC, which has no
       path from clk_word to clk_sol
     - no register pair from clk_word to clk_sol
   * - SLVT heavy
     - ``tests/cases/slvt_heavy.v``, three of five cells SLVT
     - 60% over the limit
   * - wrong chain length
     - ``tests/cases/scan_two_flops.v`` with a stitch report that makes
       chain 5 one flop too long (``make_scan_case.py`` writes both)
     - chain 5 arrives after two shifts, not three
   * - unknown scan clock
     - ``tests/cases/scan_clock_unknown.v``, where chain 3 is behind a clock
       gate with its test pin tied low and its enable undriven, and the
       second flop of chain 7 has no clock (``make_scan_case.py`` writes it)
     - clock pins of chain 3 unknown (x) and of chain 7 undriven (z), although
       chain 3 shifts correctly
   * - unreset output
     - ``tests/cases/reset_unknown.v``, whose gain register has no reset
     - ``trim_gain`` unknown after reset
   * - trim port of release 1.5
     - release 1.5's 72 GBd sources, built from the committed patches, whose
       trim registers take their reset only at the first trim_clk edge
     - ``trim_update`` unknown at ``trim_clk`` edge 1
   * - load of unknown codes
     - ``tests/cases/reset_trim_load.v``, which raises ``trim_update`` at the
       first ``trim_clk`` edge while its codes have no reset
     - ``trim_update`` high at ``trim_clk`` edge 1 with unknown codes
   * - divider held twice
     - ``tests/cases/clock_reset_double_hold.v`` in place of the clock and
       reset unit, in the testbench's core reset run
     - the divider held more than once after a reset

Known weaknesses
----------------

- A multicycle path marks every pair whose capture endpoint it reaches,
  also when it starts at another register of the same clock. The design
  has no multicycle path between the three clocks, so this has not been
  seen in a report.
- The equivalence self-test (``make equiv-selftest``) is not part of CI.
  It passes, since every proof fails on its changed gate (run 009), but it
  changes the gate nearest an output in each unit. It does not show how a
  proof fares on a fault deep in a datapath. Such a fault can at worst end
  with no answer, which fails ``make equiv`` all the same.
