Scan enable timed in the shift mode
===================================

Up to commit f888908 the shift SDC put ``set_case_analysis 1`` on
``scan_en`` and the functional SDC put 0 on it. The enable net, which
reaches the scan-enable pin of 10,577 scan flops, and its switch between
shift and capture were therefore timed in neither mode, and the flow built
its tree for fan-out and slew alone: 1,824 buffers in chains up to 26 deep
on the placed netlist of that commit.

Changes
-------

* ``scan_en`` takes the input delay of the other scan inputs, 0 to 40% of
  the mode's core period (``constraints/ports.sdc``), the budget of the
  ``scan_*`` port entry of the sign-off configuration. The shift SDC no
  longer holds it, so the shift paths (scan out of one flop to scan in of
  the next) and the capture paths are both timed at 25 MHz for setup and
  hold. ``scan_mode`` stays under case analysis in both modes, and the
  functional mode still holds ``scan_en`` at 0.
* The flow reads the functional SDC and then releases ``scan_en``
  (``unset_case_analysis`` in ``flow/timing.tcl`` and ``flow/corners.tcl``),
  so it times the enable at the functional period, 3.08 ns of input delay
  against 7.692 ns, which is stricter than the shift mode's 16 ns against
  40 ns. Placement and the repairs build its tree from the south pins, and
  hold repair covers the shift paths.
* Sign-off's crossing check, now that the shift mode has a free enable,
  asked for the ring reset's synchronizer in that mode too; it has its own
  entry with the reason that the ring is never bypassed.

Before and after
----------------

The "before" figures time the layout of f888908 with the new shift SDC
(``signoff run ... --only slack,sdc,constrained --out
build/signoff/scan_en_before`` on a copy of the configuration that read
that layout). The "after" figures are those of the whole sign-off run of
commit c651043 (build/signoff/full). The paths from ``scan_en`` alone were
timed with OpenROAD on the final DEF and sign-off's SPEF of each corner
(``find_timing_paths -from [get_ports scan_en]``), one corner a session; at
f888908 the worst hold from ``scan_en`` equals the worst hold of the whole
shift mode in sign-off's report.

================================================  ==================  ==================
Shift mode, from ``scan_en``                      f888908             c651043
================================================  ==================  ==================
setup slack, slow corner                          +12.47 ns           +20.23 ns
hold slack, slow corner                           +0.224 ns           +0.649 ns
hold slack, fast corner                           +0.053 ns           +0.239 ns
worst hold endpoint, fast corner                  ``g_lane[7]`` read  ``g_lane[7]`` CFAR
                                                  data register       score register
enable tree, placed netlist                       1,824 buffers,      1,917 buffers,
                                                  26 deep             18 deep
enable tree, final netlist                        not counted         2,541 buffers,
                                                                      23 deep
================================================  ==================  ==================

With the enable free, the shift mode times 74,940 endpoints against 64,363
before, the rise that sign-off's record check reported. The functional mode
is unchanged, since it holds the enable at 0.

Not checked: the enable's tree is built by the repairs for the functional
period; its skew to the scan flops was not balanced on purpose, and the
shift mode's hold is the only bound on it.
