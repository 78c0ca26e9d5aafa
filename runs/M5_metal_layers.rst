.. ============================================================================
.. M5_metal_layers.rst  Layers of a metal-only fix, trial on release 1.3
.. ============================================================================

===================================
M5 Layers of a metal-only fix
===================================

Release 1.3's metal-only stage routes the nets that a patch touches over
the level's whole stack, and the mask compare found every metal and via
layer changed: M1 to M6 and V1 to V5 in the partition, M1 to M7 and V1 to
V6 at the top (run R8). Trial M5 ran the same stage on the same starts
and patches, release 1.2's layouts and ``eco/1.3``, with the touched nets
held to M2 and M3. Tie nets and clock leaves are touched nets too and
were held the same way. The partition's router may also use M1, as in
every stage of that level, and both levels reach the cell pins through
V1.

1 Settings
==========

The stage takes ``METAL_ROUTE_TOP_LAYER`` as the top of the touched nets'
routing, for both the global and the detailed router; unset, it is the
level's top layer as before. The clock leaves of the partition's three new
flops would start at M4, so they take the signal range when the top lies
at or below M4. M2 and M3 are the lowest pair: the router refuses a range
of M2 alone. The trial's settings are listed below.

.. table:: Settings of trial M5

   ===========  ===========================  ============  ==========================
   Level        ``METAL_ROUTE_TOP_LAYER``    Signal nets   Clock leaves
   ===========  ===========================  ============  ==========================
   cidr_host    M3                           M2 to M3      M2 to M3 (1.3: M4 to M6)
   cidr         M3                           M2 to M3      none touched
   ===========  ===========================  ============  ==========================

``make metal-layers-trial`` (``scripts/stage_fail.mk``) rebuilds the trial
in ``$(BUILD)/cidr_host_layers`` and ``$(BUILD)/cidr_layers``: the
partition's stage, GDS and views, then the top's stage on those views and
its merged GDS, then the compare of each level against release 1.2's GDS
and the slack through the patch's nets (``flow/metal_paths.tcl``). It was
run on a clean checkout of ``ff8c73b`` with this change, at 4 threads,
on a copy of run R8's build, and took 40 s for the partition and 3
minutes for the top.

2 Routing and timing
====================

Both levels routed with no marker outside the blockages beside the clock
root wires and none in the final check. No cell changed and every held
wire stayed as it was.

.. code-block:: text

   metal: touched nets routed on M2-M3, clock leaves on M2-M3
   metal: 49 switching nets and 6 tie nets routed again; 0 switching wires inside a clock root's rule spacing
   metal: routing pass left 834 router markers, 834 of them against the blockages beside clock root wires, which are removed, and 0 others
   router DRC markers on the final layout: 0

The figures are compared with release 1.3's in the table below. Slack is
the stage's own after extraction, as in runs M1 to M3; sign-off was not
run on the trial. Wire length is summed over the nets routed again, from
the DEF.

.. table:: Release 1.3 and trial M5

   ==============================  ==============  ==============  ==============  ==============
   Figure                          cidr_host 1.3   cidr_host M5    cidr 1.3        cidr M5
   ==============================  ==============  ==============  ==============  ==============
   Nets routed again (tie nets)    55 (6)          55 (6)          14 (2)          14 (2)
   Pass markers, all at blockages  863             834             53,501          53,501
   Final markers                   0               0               0               0
   Setup, slow                     +15.4 ps        +16.6 ps        +9.6 ps         +9.6 ps
   Hold, fast                      +9.8 ps         +9.7 ps         +8.6 ps         +8.6 ps
   Least setup through the patch   +79.6 ps        +50.1 ps        +40.0 ps        +29.2 ps
   Least hold through the patch    +20.9 ps        +21.0 ps        +65.2 ps        +64.3 ps
   Wire of the nets routed again   998.4 um        1,064.3 um      202.9 um        204.0 um
   Highest layer of the new wires  M6              M3              M7              M3
   Changed masks                   11              11              13              11
   ==============================  ==============  ==============  ==============  ==============

Every path through the patch met the patch margins of 25 ps of setup and
6 ps of hold. The partition's read data bit 30 and its read select of
half 1 lost 29.5 ps of setup, and the top's ``ahb_hrdata`` bit 20 lost
10.8 ps, which leaves it 4.2 ps above the margin. Hold through the patch
moved by 1 ps or less, or grew. The partition's wire grew by 7%, mostly
on M2, where 482 um lie against 147 um in release 1.3.

3 Masks
=======

``scripts/mask_diff.py`` compared each level's GDS with release 1.2's, as
``make mask-diff-LEVEL`` does, and both reports ended on the same line:

.. code-block:: text

   Result: PASS, no base layer differs, changed masks: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)

The partition's list is release 1.3's, although no new wire lies above M3.
A touched start net loses its whole wire, and 23 of the partition's 28
touched start nets had wires on M4 or above, 5 of them on M6 (a clock
leaf, ``eco__04633_``, ``eco__11760_``, ``eco__11806_`` and ``_04193_``):
their removal alone changes M4 to M6 and V3 to V5. Of the top's 9
touched start nets, 5 had wires on M4 and none above. The top's compare
is flattened through the partitions, so it lists the partition's M5, M6,
V4 and V5 as well, and M7 and V6, which release 1.3's top reached with
one net, now stay as they are. The XOR areas of the compare are listed
below.

.. table:: XOR area of the compare, in um2

   =====  ==============  ==============  ==============  ==============
   Layer  cidr_host 1.3   cidr_host M5    cidr 1.3        cidr M5
   =====  ==============  ==============  ==============  ==============
   M1     0.020           0.901           0.079           3.606
   V1     0.072           0.092           0.304           0.385
   M2     2.496           8.680           10.557          36.095
   V2     0.179           0.350           0.747           1.461
   M3     8.074           11.142          33.373          46.727
   V3     0.169           0.082           0.702           0.336
   M4     7.218           2.798           30.179          11.520
   V4     0.071           0.028           0.300           0.111
   M5     4.169           1.384           17.954          5.535
   V5     0.031           0.013           0.127           0.052
   M6     3.781           1.121           15.127          4.484
   V6     n/a             n/a             0.002           0
   M7     n/a             n/a             0.049           0
   =====  ==============  ==============  ==============  ==============

4 Outcome
=========

M2 to M3 serves both of release 1.3's patches, and saves the top two
masks, M7 and V6. The masks that a fix changes are bounded from below by
the highest layer of the start wires that it removes, not by its routing
range, and the compare alone gives the list. The rule that follows is in
section 20.8 of the specification.

Not checked on the trial: the sign-off command (equivalence, frozen
layers, DRC deck, IR drop), flat timing, the scan shift and the pictures.
A top of M4, the highest layer of the top's removed wires, would give the
top the same masks with longer reach, and was not run.
