.. ==========================================================================
.. hb_part_01_tech_lef.rst
.. Technology LEF of the partition flow
.. ==========================================================================

==============================
hb_part Run 01: Technology LEF
==============================

1 Cause
=======

The layout flow reads the stock platform's technology and cell LEFs
(``$FLOW_HOME/platforms/ihp-sg13g2/lef``), and so does sign-off for
``ihp-sg13g2`` when no ``platform.lef`` is named. The kit set-up copied the
kit's own LEFs from ``libs.ref/sg13g2_stdcell/lef`` instead, and synthesis
and the layout pictures read those. The two technology LEFs differ in the
generated via rules (``viagen56`` and ``viagen67`` in the platform,
``viaTop1Array`` and ``viaTop2Array`` in the kit), the TopMetal1 pitch (2.28
against 3.28 um) and the Metal1 wire extension. A routed DEF names
``viagen56`` in its supply vias, so openroad stopped reading it with the
kit's LEF:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viagen56).
   [ERROR ODB-0421] DEF parser returns an error!

2 Fix
=====

``flow/kit/setup.sh`` now takes ``sg13g2_tech.lef`` and
``sg13g2_stdcell.lef`` from the stock platform, so synthesis, the flow, the
DEF export, the pictures and sign-off read one technology. The kit stamp
includes ``FLOW_HOME``, so a change of platform rebuilds the kit and
everything after it. The SRAM LEFs still come from the kit's
``sg13g2_sram`` folder, which is also where sign-off finds them.

3 Results
=========

The reading of the layouts before and after the change is listed below.
The sign-off rows are ``--only placement,macros,grid,routing``.

=============================================  ==================  ==================
Check                                          Before              After
=============================================  ==================  ==================
``make picture-part STAGE=route``              ODB-0421, no image  Image
Sign-off placement                             3 of 3 passed       3 of 3 passed
Sign-off macros                                11 of 11 passed     11 of 11 passed
Sign-off grid                                  7 of 7 passed       7 of 7 passed
Sign-off routing                               6 of 6 passed       6 of 6 passed
=============================================  ==================  ==================

The sign-off rows before the change read ``route.def`` of the first layout,
those after it ``final.def`` of the layout of runs 02 and 03. Sign-off's
routing check notes that the router's checker skips some LEF58_ENCLOSURE
rules, so the decks (drc and lvs) remain to be run on the GDS. The platform
LEF's TopMetal1 pitch (2.28 um) is left as it is, and the flow's own
TopMetal1 tracks stay at 3.28 um, because no signal routes on TopMetal1.
