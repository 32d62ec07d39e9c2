Run 011: plain hand-off constraints and the hand-off check
=========================================================

The hand-off views of run 008 carried the two signed-off SDCs as they stand.
Both source the sign-off command's helper from its installation and branch on
``::clock_tree_built`` and ``SIGNOFF_MODE``, so they do not load in a plain
timer session. We now write one plain SDC per mode and corner with
``write_sdc`` after reading the source SDC on the routed layout as sign-off
reads it (Layout flow, Hand-off views), and check that a plain OpenSTA
session on the hand-off netlist, SPEF and Liberty gives sign-off's figures
(Project checks, Hand-off check).

The views were written with ``make handoff HANDOFF_DIR=build/hoff/views``
from the layout of run 008 (``6_final.def``, unchanged since), and checked
with ``make handoff-check`` and ``make handoff-check-selftest`` in the same
folder, on two cores. Sign-off's figures are those of
``build/signoff/full/report.json``, the whole run of record 008 (verdict
PASS), whose inputs list the same DEF and SDCs by their SHA-256.

Three causes of disagreement
----------------------------

The first plain SDC was written in OpenSTA from the netlist and timed on the
hand-off SPEF, which was then a copy of the router's ``6_final.spef``. Its
worst setup slack at SS was 4.1 ps short of sign-off's. The same SDC on
sign-off's own SPEF gave sign-off's figures to 0.001 ps. The router's SPEF
carries about 15% more net capacitance than OpenROAD's extractor with the
kit's rules and cut resistances, which is what sign-off runs. The hand-off
SPEF is now extracted that way from the final DEF, and it is byte for byte
sign-off's SPEF but for its date line.

The helper picks the port budgets' reference register at each corner
afresh (``u_clock_reset.rst_sol`` for clk_word at SS, ``u_capture.history[48]``
at FF). One func SDC resolved at SS and timed at FF gave 245.302 ps of
setup slack against sign-off's 244.255, 1.05 ps off, so there is one file per
mode and corner.

In shift mode the plain session found a worst hold slack of 44.4 ps against
sign-off's 30.0 ps, and picked another reference register. With scan_en
held at 1, OpenSTA passes no rising edge through the kit's clock gates,
whose rising CLK to GCLK arc carries the condition ``(ENA) + (!ENA * SE)``,
and the registers behind every gate went untimed (among them
``u_correlator.prod[117]``, the endpoint of sign-off's worst shift hold
path). Sign-off reads copies of the sequential Liberty without that
condition. ``scripts/icg_liberty.py`` writes the same copies, identical to
sign-off's, and both hand-off sessions read them. The resolving session also
reads the DEF with the kit's LEF, as sign-off does, since the helper leaves
the register files out of the mean clock arrival only where it knows them as
macros.

.. list-table:: worst slack in ps, plain SDC against sign-off
   :header-rows: 1

   * - mode, corner, check
     - sign-off (run 008)
     - router SPEF, first SDC
     - one SDC for both corners
     - kit's clock gate arcs
     - this run
   * - func SS setup
     - 100.089
     - 95.975
     - 100.089
     - 100.089
     - 100.089
   * - func SS hold
     - 29.989
     - 29.356
     - 29.989
     - 29.989
     - 29.989
   * - func FF setup
     - 244.255
     - not run
     - 245.302
     - 244.255
     - 244.255
   * - shift SS hold
     - 29.989
     - not run
     - not run
     - 44.373
     - 29.989

Figures of this run
-------------------

``make handoff-check-timing``::

    mode   corner check   signoff_ps  handoff_ps  diff_ps endpoints worst_endpoint_diff_ps
    func   SS     setup      100.089     100.089   -0.000     18443                  0.000
    func   SS     hold        29.989      29.989    0.000     18420                  0.000
    func   TT     setup      209.997     209.997    0.000     18443                  0.000
    func   TT     hold        19.631      19.631   -0.000     18420                  0.000
    func   FF     setup      244.255     244.255   -0.000     18443                  0.000
    func   FF     hold         8.320       8.320    0.000     18420                  0.000
    shift  SS     setup      834.133     834.133    0.000     18440                  0.000
    shift  SS     hold        29.989      29.989    0.000     18438                  0.000
    shift  TT     setup      850.479     850.479   -0.000     18440                  0.000
    shift  TT     hold        19.631      19.631   -0.000     18438                  0.000
    shift  FF     setup      857.688     857.688    0.000     18440                  0.000
    shift  FF     hold         8.320       8.320    0.000     18438                  0.000

    hand-off timing check: passed (limit 1 ps)

Every endpoint has the same slack under the plain SDC as under the source
SDC, so ``write_sdc`` kept every constraint that times a path. The plain SDCs
hold the same commands as the ``effective.sdc`` that sign-off writes for
each mode and corner: at func SS 2 clocks, 3 generated clocks, 10
uncertainties, 306 input and 170 output delays, 18 case analyses, 6 maximum
delays and 6 derates. One of sign-off's false paths is two lines here,
because its two halves carry different reasons as ``-comment``.

``make handoff-check-views`` (the SS model's lines)::

    signal pins: 278 ports, 157 west, 66 east, 20 north, 35 south
    FAIL VDD has no pin shape on M8 (it has M9)
    VDD: 19 shapes on M9
    FAIL VSS has no pin shape on M8 (it has M9)
    VSS: 19 shapes on M9
    build/hoff/views/fulnek_txcal_SS.lib: tap_data, smp_data, smp_tag, smp_strobe (144 pins): hold_rising from clk_word; setup_rising from clk_word
    build/hoff/views/fulnek_txcal_SS.lib: trim_delay, trim_gain, trim_update (65 pins): rising_edge from clk_word
    build/hoff/views/fulnek_txcal_SS.lib: trim_clk (1 pins): combinational from clk_word
    build/hoff/views/fulnek_txcal_SS.lib: ring_in_data, ring_in_frame (9 pins): hold_rising from ring_clk; setup_rising from ring_clk
    abstract check: failed

Every signal pin lies on its edge and layer, and the three models carry
every arc at every bit. The trim outputs are related to clk_word, the only
clock port of their domain, not to trim_clk or clk_sol. The supply pins are
the M9 straps alone, because the power grid gives the block its pins on the
top supply layer only, so the views check fails. A trial abstract written by
OpenROAD from the final DEF, with every M8 strap of VDD and VSS added as a
pin shape (14 and 13 straps), passed the same check; the hand-off has not
been changed to write it.

``make handoff-check-selftest`` failed both checks as it must: the func SDC
at SS with the setup uncertainty raised to 30 ps gave 97.089 ps, 3.000 ps
under sign-off, and the faulty abstract and model were reported for the tap
pin on the east edge, the offset code pin on M5, the missing trim gain pin
and the missing setup arc of smp_strobe.

What this run does not show: the slack figures rest on the register files'
typical-only view, so they are estimates like sign-off's. The timing models
were not compared with the flat timing, and the plain SDCs were read in
OpenSTA alone, not in another vendor's timer. The supply pin fault stays
open.

Supply pins on M8 and models on the hand-off SPEF
-------------------------------------------------

Two open points of these views were then closed, on the same layout. The
power grid gives VDD and VSS pins on M9 alone, so ``handoff.tcl`` now adds
every M8 strap of the two nets, found on their special wires, as a pin shape
before it writes the abstract. The session never writes the database back. The timing
models were written on the router's ``6_final.spef`` and are now written on
the hand-off SPEF, which the timing check already read. ``make handoff`` now
runs ``make handoff-check`` and writes the manifest only when it passes.

``make handoff handoff-check handoff-check-selftest
HANDOFF_DIR=build/hoff2/views`` ran from an empty folder on two threads in
17 minutes, and every step passed. The timing check gave the same table as
above, every figure and endpoint within 0.001 ps. The views check now reads::

    VDD: 33 shapes on M8, M9
    VSS: 32 shapes on M8, M9
    abstract check: passed

The abstract read back into OpenROAD with VDD on 15 ports (14 on M8) and VSS
on 14 (13 on M8), and no pin other than the added M8 shapes changed. On the
hand-off SPEF, with about 15% less net capacitance, the models' port arcs
moved by at most 8.7 ps at SS, 5.0 ps at TT and 4.8 ps at FF, compared entry
by entry with the first models. Only the minimum period of ring_clk, which comes
from the longest path inside the ring, moved further.

.. list-table:: hand-off views before and after, SS models at the smallest slew and load
   :header-rows: 1

   * - item
     - first views
     - this run
   * - VDD pin shapes
     - 19 on M9
     - 14 on M8, 19 on M9
   * - VSS pin shapes
     - 19 on M9
     - 13 on M8, 19 on M9
   * - views check
     - failed
     - passed
   * - trim_delay[27] clock-to-output, rise (ps)
     - 523.18
     - 515.29
   * - tap_data[27] setup, rise (ps)
     - -124.57
     - -118.76
   * - ring_clk minimum period (ps)
     - 1027.62
     - 1009.25

The self-test passed as before. Its planted faults include no supply pin, so
the M8 rule was seen to fail only on the first abstract. The models were not
compared with flat timing, the crossing report in the views is still timed
on the router's SPEF, and the M8 pins lie under the block's M8 obstruction,
as every signal pin lies under the obstruction of its layer.

Supply pin fault in the self-test
---------------------------------

The faulty abstract of the self-test now also lacks the M8 shapes of VDD and
VSS (27 ports removed). ``make handoff-check-selftest
HANDOFF_DIR=build/hoff3/views``, on copies of the views above, was first run
with the old faults and the new expected message, and failed as it must::

    SELFTEST FAIL: not caught: VDD has no pin shape on M8 (see build/hoff3/views/check/selftest/views.txt)

With the new faults it passed, and the views check reported::

    FAIL VDD has no pin shape on M8 (it has M9)
    FAIL VSS has no pin shape on M8 (it has M9)

A failed check stopped the manifest from being written but left the one of
the last passing run beside the new views. ``make handoff`` now deletes it
before any view is made and writes the new one through a temporary file.
With the views check made to fail (``HANDOFF_POWER_LAYERS="M7 M8 M9"`` on the
command line, so VDD and VSS lacked M7 shapes), the old rule left the
manifest in ``build/hoff3/views`` and the new rule deleted it, serially and
with ``-j2``. ``make handoff`` on the same views then passed and wrote a new
manifest. The crossing report of these views is now timed on the hand-off
SPEF (see the record of the crossing report by register pair).
