.. ============================================================================
.. eco_r30.rst
.. Run r30: delay-event ECO on release 1.1's layouts
.. ============================================================================

=================================================
Run r30: delay-event ECO on release 1.1's layouts
=================================================

Run r30 applies the delay-event change of commit 5cafebf as a functional ECO
to the final databases of release 1.1 of both revisions, which run r29 built
with the released flow from release 1.1's RTL (commit 336d11c) in a clean
clone. The base stages were not run again: r30 links r29's base folders into
a development build and runs the stages of mk/eco.mk from the new synthesis
on, with the scripts of commit 5cafebf, and then the recipes of ``make
signoff`` (views, the whole ``signoff run`` of each revision with
``--record``, and the own scripts). The release run of 1.2, one ``make
signoff`` from a clean full clone, is not part of r30.

1. Result
=========

Both revisions gave SIGNOFF PASS, with the ``[frozen]`` table of each
against its own release 1.1 database::

   SIGNOFF PASS mersing_exc: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mersing_exc_revb: 31 passed; not applicable: rebuilt, levels, record

Every own script passed on both revisions: VIEWS PASS, SCAN PASS at full
and half ``clk_axi`` rate on the new chain tables, XCHECK PASS on the RTL
and the final netlists, STANDBY PASS, CLEAR ARCS PASS (A), PINS PASS (B) and
REVISIONS PASS (registers and chain tables of both revisions).

In a shallow clone (``git clone --depth 1``) of commit b713d66, ``make
synth`` stops at the base stage with exit status 2::

   release 1.1 (336d11cff3604343cfa36e3b4d616a0191f83847) is not in this checkout's history.
   The base layouts are built from its RTL: use a full clone, not a shallow one.

2. Patch
========

The new RTL was synthesized with the base's settings (``make eco-synth``).
A first comparison of the two mapped netlists found 3,220 changed register
and macro inputs, because ABC maps the flat design as one network and a
small change reshapes logic far from it. On generic gates ahead of mapping,
the same comparison finds only the inputs that the change reaches, so
``patch.py`` compares there and copies the changed cones from the mapped
netlist, reusing every base signal whose mapped structure matches::

   generic ends changed  69
   endpoints changed     53
   registers added       16
   gates copied          126

Five register inputs of the base are rewired, those of ``response_data[5]``
to ``[9]`` (the three flag bits of STATUS and the two ID bits that change),
and three scan data pins take the new flip-flops into chains 2 and 4. The
patch of both revisions is the same file, but the sweep of dead gates
differs, since revision B's base holds more repair buffers on the replaced
cones.

.. table:: Cells of the ECO against release 1.1 (sign-off figures)

   ================= ============ ============
   Figure            Revision A   Revision B
   ================= ============ ============
   cells_added       173          183
   cells_removed     81           88
   cells_resized     0            1
   cells_moved       0            0
   nets_rerouted     632          664
   ================= ============ ============

The added cells are the 142 cells of the patch, the buffers of design
repair on the new nets, the repair rounds' hold and length buffers and the
antenna diodes. Revision B's round resized the ``dac_ready`` input buffer
``input946`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` in place. In revision A
the round's resize of ``_119104_`` (the first gate on ``dac_ready``) did not
fit at its origin, so it was given its base cell again (``resized.tcl``).

3. Development of the stage
===========================

These faults were found and fixed in the ECO scripts on the way, each in a
run of the patch stage on r29's databases:

- The new registers took the clock port and reset gate as placement
  neighbours and landed up to 1,900 um from their units (setup -1.41 ns).
  Clock, reset and scan pins no longer count, and each register sits among
  the base registers of its unit that read the most of the same signals.
- A clock gate's CLK pin was taken as a clock leaf, so the ``dac_out``
  flip-flops joined the trunk ahead of the ``dpd`` gate and slowed its delay
  cell to 1.13 ns (hold -0.954 ns). Only nets with flip-flop clock pins are
  leaves now (design review D5).
- The new gate on ``dac_ready`` was placed between the port and the new
  flip-flops, so the port's ``sg13g2_buf_1`` drove 0.059 pF instead of
  0.003 pF and revision A's worst path lost 0.47 ns. A cell that reads an
  input port now sits beside the port's first load, and the path loses
  69 ps at sign-off (+0.104 ns in r29, +0.035 ns in r30).
- Nets left without pins were removed during incremental global routing,
  which then crashed (revision B). They are removed after routing.
- A resized base cell moved in legalization (``[frozen]`` placement), and
  one resized in place lay outside its row (revision B, ``check_placement``).
  ``resized.tcl`` now keeps a resized cell at its origin only inside its row
  and clear of its neighbours. A first revision B run also left two new pins
  over their slew limit (``eco_101/B2`` 2.71 ns against 2.51 ns) after
  routing, so each repair round runs design repair on the free nets first.

4. Figures against release 1.1
==============================

The main sign-off figures of r29 and r30 are compared below.

.. table:: Sign-off figures of r29 and r30

   ============================= ============ ============ ============ ============
   Figure                        A r29        A r30        B r29        B r30
   ============================= ============ ============ ============ ============
   Setup WNS, func, slow         +0.104 ns    +0.035 ns    +0.049 ns    +0.048 ns
   Hold WNS, fast                +0.025 ns    +0.022 ns    +0.035 ns    +0.037 ns
   Clock port skew, slow         0.334 ns     0.342 ns     0.307 ns     0.307 ns
   Clock-pin slew, typical       75.3 ps      75.3 ps      69.9 ps      70.0 ps
   Logic cells (sign-off count)  54,588       54,654       54,588       54,654
   Placed cells                  68,767       68,861       68,948       69,046
   Utilization                   53.4%        53.4%        59.4%        59.5%
   IR drop                       0.050%       0.048%       0.058%       0.058%
   Standby ratio                 12.51%       12.65%       11.96%       12.09%
   ============================= ============ ============ ============ ============

Revision A's setup slack fell by 69 ps on its worst path, ``dac_ready`` to
``u_dac_out.head[5]``, because the port's ``sg13g2_buf_1`` now also drives
the two new gates beside its first load (design review D3). The repair
round resized the path's first gate, but the larger cell did not fit at its
origin, and no base cell may move, so it was given its base cell again.
Revision B's round could resize the port's buffer in place, and B's worst
path is unchanged. Revision A's hold slack fell by 3 ps on a scan path in
the channel (``u_dpd.gain_a_addr[16]`` to ``u_bist_if.read_word[3][13]``)
that the ECO does not touch. Its extracted parasitics differ, presumably
from the rerouted nets near it, which was not traced. Revision A's clock
port skew rose by 8 ps, since the three new registers that read
``dac_ready`` are port registers of that input on their own clock leaves.
The standby ratio rose by 0.14 (A) and 0.13 (B) points, because the 16 new
flip-flops run on the free clock so that they see every event, also in
standby (specification, section 3.3). The ECO adds 66 logic cells by the
sign-off count and 94 (A) and 98 (B) placed cells, and utilization and IR
drop move by at most 0.1 point.

5. Not run or not checked
=========================

- The base stages were not rebuilt, so the comparison of a rebuilt base with
  r29 that the release run must give is not in this record.
- The ECO stages ran in a development build, by the recipes of mk/eco.mk
  called one by one, not by ``make`` from a clean clone. Revision A's repair
  rounds were run again from the same patched database once design repair
  had been added to them, and the figures above are from that second pass.
- make's exit status is given for the sign-off recipes only (0 for both
  revisions); no whole ``make signoff`` ran.
