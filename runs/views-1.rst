Views 1
=======

The hand-off views of the release, tried as an integrator would by ``make view-check`` in run signoff-4 (commit 92f6b33). The LEF is read in OpenROAD with the kit's technology LEF at a small top, and the Liberty views are timed in OpenSTA at the same top with the block's port budgets, then compared with the block's own port slack on its final database and extraction at the same corner.

Tolerance
---------

The first version of the check needed 0.25 ns, with the top slower than the block by up to 0.20 ns on the front-end inputs at the slow corner. Path reports at both levels gave three causes. write_timing_model sets the block's 5% OCV aside, so the model's setup and hold arcs are nominal while the block's own slack carried OCV. The model was written without the port drive, so its clock inputs had an ideal edge and the clock tree inside read about 50 ps fast, with output arcs 50 ps fast and hold margins 64 ps short. The top's drive and load were already those of the block. The views now keep each input's slew from the port drive (``flow/view_slews.tcl``, a session of its own, since a driving cell cannot be unset), and the check times both sides without OCV. What remains is the drive of the clock port at the top, which sees the model's pin load and no wire, so the tolerance is 0.025 ns.

Result
------

``make view-check`` in signoff-4 passed::

    LEF CHECK PASS
    VIEW CHECK PASS: 292 figures within 0.025 ns

=======  =====  ===========================  ====================
Corner   Check  Largest difference (ns)      Port
=======  =====  ===========================  ====================
slow     setup  0.015                        fe_tdata[12]
slow     hold   0.015                        fe_tdata[15]
fast     setup  0.013                        fe_tdata[0]
fast     hold   0.013                        fe_tdata[0]
=======  =====  ===========================  ====================

On the signoff-3 database, before the views kept the input slews and with OCV on the block's side only, the largest difference was 0.200 ns (front-end hold at the slow corner). The reset inputs differed by 0.814 ns at the slow corner and 0.355 ns at the fast one, which is the latency of the model's own clock tree in its recovery arcs.

The reset inputs are printed and not judged: the block bounds them by a maximum delay that ignores clock latency, which the model turns into recovery checks against its own clock pins. scan_en and scan_mode have no path in the functional mode.

``make view-check-fault`` gives the check the slow model in place of the fast one and a LEF with fe_tvalid moved 10 um east::

    VIEW CHECK FAIL: 143 figures outside 0.025 ns or missing, 3 passed
    FAIL: fe_tvalid is Metal2 1557900 0 1558100 720 in the LEF, Metal2 1547900 0 1548100 720 in the layout
    LEF CHECK FAIL: 1 problems
    VIEW CHECK FAULTS REFUSED
