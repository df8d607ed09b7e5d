.. ==========================================================================
.. hb_top_03_shift_paths_gds.rst
.. Layout SDC with free mode pins, grid checks, GDS
.. ==========================================================================

==========================================
hb_top Run 03: Shift Paths and GDS
==========================================

1 Cause
=======

The layout read the func SDC, whose case analysis holds ``scan_en`` and
``test_mode`` low. The flow then saw no shift path between scan flops, so
hold on them was never repaired. Repair also leaves the net of a port
under case analysis with all its loads, so ``scan_en`` (about 4,600 scan
flops and gates) could get no buffer tree.

The GDS merge of run 02 stopped because the top's layout named no GDS for
``hb_part``:

::

   [ERROR] LEF Cell 'hb_part' has no matching GDS/OAS cell. Cell will be empty.

2 Fix
=====

The flow reads ``constraints/hb_top_layout.sdc``, the func mode with the
mode pins free. A first version gave the mode pins four ``core_clk``
periods by multicycle. The pins also reach ``pclk`` registers, where that
gave a hold check 90 ns wide, and the test-mode reset bypass failed
recovery by 3.0 ns:

::

   u_apb_port.scratch[5]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)   91.38    1.26  -90.12 (VIOLATED)

The mode pins' paths are now bounded by ``set_max_delay 40.0`` and
``set_min_delay 0.0``, whichever clock captures them. In the last layout
``scan_en`` reaches its 4,624 loads through a buffer tree of 20 levels,
with at most 8 loads on any net.

Repair after the tree removed the port buffer of ``scan_in[16]``, since
func times no path through it, and sign-off's electrical check failed:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[16]

``scan_stitch.tcl`` now marks the scan port buffers that it adds as
dont-touch.

``check_grid.tcl`` runs ``check_power_grid`` on VDD and VSS after detailed
placement and after fill. The configuration adds the partition's
``6_final.gds`` to the merge.

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

3 Results
=========

The figures of each stage of the last layout are listed below. Setup and
hold come from ``report.tcl`` with the func SDC and placement parasitics,
and the area counts the top's standard cells without fill. That layout
was synthesized from newer RTL (14,328 cells) on newer partition views.

==============  ========  ========  =========  ==================  =========  ===========
Stage           WNS (ns)  TNS (ns)  Hold (ns)  Overflow            DRC        Area (um2)
==============  ========  ========  =========  ==================  =========  ===========
Placement       +0.712    0.000     -0.215     not routed          not run    425,656
Clock tree      +0.718    0.000     +0.029     not routed          not run    444,664
Global route    +0.554    0.000     +0.029     2,020, peak 99%     not run    446,981
Detailed route  +1.05     0.000     not read   not run             0          447,825
==============  ========  ========  =========  ==================  =========  ===========

The detailed-route figure is the flow's own final report with the layout
SDC. The global router's tightest area lies below the left SRAM's pins at
(2,117, 1,238) um, at 99% of what detailed routing can fill. The GDS is
``build/hb_top/orfs/results/ihp-sg13g2/hb_top/base/6_final.gds`` and the
sign-off DEF is ``build/hb_top/final.def``.

Sign-off timing on the final DEF (extracted, the func and shift modes) is
listed below.

=========================================  ===============  ===============
Figure                                     Run 01           Run 03
=========================================  ===============  ===============
Setup WNS, func, slow (ns)                 not run          +0.916
Setup WNS, shift, slow (ns)                not run          +7.839
Hold WNS, func and shift, fast (ns)        not run          +0.079
Hold WNS, func, slow (ns)                  not run          +0.290
Mean core_clk arrival, slow (ns)           not run          2.340
Mean core_clk arrival, fast (ns)           not run          1.005
Register clock skew (ns)                   not run          0.195
Port-path registers from the mean (ns)     not run          0.101
Clock-pin slew, typical (ps)               not run          71.9
=========================================  ===============  ===============

The run passed parasitics, electrical, slack, corners, clocks, constrained,
exceptions and sdc (``--only``, 30,966 timed endpoints, 14 exceptions).

4 Not Checked
=============

The flat timing through the partitions, the drc, lvs, antenna and ir
checks, and KLayout's DRC of the GDS were not run. The RTL of the top and
the partition's views changed while these runs were made, so the figures
belong to the netlist of the last synthesis and the views written before
it. Sign-off's clocks item counts only the top's own registers, so the
balance against the partitions rests on the views' insertion delay.
