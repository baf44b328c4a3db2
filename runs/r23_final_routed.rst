Run r23: the final revision routed, its ECO, and the two revisions by group
===========================================================================

The final revision (``rsm_final``) had only been routed globally (r22, at
three threads). This run routed it in detail with the route stage of
994d0b1 at 12 threads on r18's tree-stage database, ran the ECO stage of
423ec1b, and signed both revisions off side by side by ``make signoff``.

Route stage
-----------

At 12 threads the repair at global route did not reach r22's result on
the same database. Before repair both read -182.4 ps at SS in
``core_reg``; after it r22 read +8.8 ps and r23 -40.0 ps (8 endpoints).
The route stage goes on to detailed routing while setup is within its
50 ps limit, so it did. The repair's result depends on the thread count,
and r22's figure did not carry over.

==========================================  ====================  ====================
Figure                                      r22 (3 threads, GR)   r23 (12 threads)
==========================================  ====================  ====================
setup at SS after repair, global route      +8.8 ps               -40.0 ps, 8 ends
hold at FF after repair, global route       +8.9 ps               +9.5 ps
scan registers made stronger                190                   190
scan-enable buffers                         787                   787
clock buffers at global route               111                   111
repair at global route                      30.3 min              33.1 min
detailed route, 0 violations                not run               153.1 min
==========================================  ====================  ====================

Detailed routing ended with 0 markers and 0 antenna violations. On the
extraction, setup missed by 34.3 ps at SS (``core_reg``, 7 endpoints, and
``sram_in``, 1 endpoint at -1.5 ps); hold held at +3.1 ps at FF and
+21.9 ps at SS. The worst path runs from a lane register of the mapper to
a bank 5 address register of the codeword store, and the clock works
against it: the launching register's clock arrives at 512.1 ps and the
capturing one's at 370.7 ps::

  512.1  512.1   clock network delay (propagated)
        25.7    0.0  512.1 ^ u_mapper.g_lane[2].u_lane.rd_slot[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
  22.4  215.5   99.7 1081.8 v u_cw_store._10781_/Y (INVx1_ASAP7_75t_L)
   0.9   29.6  170.8 1252.6 v u_cw_store._15355_/Y (OA211x2_ASAP7_75t_R)
        122.2    9.7 1373.1 ^ u_cw_store.u_cw_bank[5].sram_addr[4]_reg/D (SDFHx1_ASAP7_75t_L)
               370.7 1387.9   clock network delay (propagated)
                      -34.3   slack (VIOLATED)

ECO
---

The ECO stage found the eight endpoints under its 2 ps margin and moved
87 cells on their paths to a faster flavour of the same footprint. No cell
was added, so no wire changed. Register clock pins at TT read 43.4 ps at
the slowest, under the 58 ps trigger, and no hold endpoint fell under the
margin. Runtime 8.5 minutes.

===========  ======================  ======================  =======================
Group        routed, before ECO      after ECO               base (r21, r24)
===========  ======================  ======================  =======================
core_reg     -34.3 / +3.1 / +21.9    +24.9 / +3.1 / +21.9    +20.0 / +4.3 / +26.0
sram_in      -1.5 / +8.6 / +70.8     +107.6 / +8.6 / +70.8   +61.6 / +13.3 / +89.4
sram_read    +486.3 / +57.0 / +25.0  +486.3 / +57.0 / +25.0  +591.7 / +64.4 / +20.2
clock_gate   +80.3 / +27.0 / +80.7   +80.3 / +27.0 / +80.7   +67.9 / +31.4 / +77.3
cmd_in       +144.5 / +15.7 / +58.4  +144.5 / +15.7 / +58.4  +152.2 / +14.2 / +54.0
cw_in        +559.3 / +8.6 / +36.0   +559.3 / +8.6 / +36.0   +538.2 / +6.8 / +42.1
re_out       +92.9 / +40.3 / +89.0   +92.9 / +40.3 / +89.0   +133.5 / +47.4 / +103.5
re_ready     +126.6 / +13.4 / +53.3  +126.6 / +13.4 / +53.3  +160.2 / +20.6 / +72.7
scan_in      +311.1 / +9.4 / +27.8   +311.1 / +9.4 / +27.8   +316.8 / +11.5 / +17.6
coder_reg    +774.6 / +9.4 / +31.3   +774.6 / +9.4 / +31.3   +782.7 / +8.5 / +34.1
symbol_scan  +143.1 / +13.6 / +39.0  +143.1 / +13.6 / +39.0  +215.6 / +11.3 / +35.7
all          -34.3 / +3.1 / +21.9    +24.9 / +3.1 / +21.9    +20.0 / +4.3 / +17.6
===========  ======================  ======================  =======================

Each cell is setup at SS / hold at FF / hold at SS in ps, on the extraction
of the same database. TNS and failing endpoints are 0 in every cell but the
two failing groups before the ECO (``core_reg`` -172.5 ps over 7 endpoints,
``sram_in`` -1.5 ps over 1). ``symbol_scan`` is the mapper's symbol scan,
which the final revision's skip mask feeds: 19 registers in the base and
32 in the final revision. It comes from ``scripts/group_report.tcl`` on the
functional constraints; the other groups are the ECO stage's own tables.
The skip mask costs the symbol scan 72.5 ps of its setup slack, and the
group keeps 143.1 ps. The final revision's worst groups are ``core_reg``
paths between the mapper's lanes and the codeword store, where the clock
tree of r18 puts the lanes' registers late.

The routed final revision is drawn in ``route_final.png`` (written by
``flow/finish.tcl`` with ``flow/layout_image.py`` in r26): macros in blue,
the window fence in orange, pins in red.

Sign-off (r26)
--------------

The whole sign-off of the final revision after the ECO passed 28 checks,
slack among them (45 of 45 items: setup +24.9 ps, hold +3.1 ps at FF), and
failed only the design check's ``bench/inside`` item, which the base
carries as a ``tool:`` row and which the final revision's pending list now
carries too (``r26_clean_signoff.rst``). Not done here: a route of the
final revision whose repair at global route meets setup on its own, and a
clock tree that does not put the lanes' registers late.
