CI time on a clean clone
========================

CI (``.ci/run``) ran on a clean clone of commit c96b513 outside the
checkout, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` in the environment. It
passed in 752 s (12 min 32 s), against 26 min 50 s for commit f888908.
The machine was not idle: the kit's full DRC deck (one core) and the
hand-off views (four threads) ran beside it.

The gain is the equivalence step. The routed netlist had been proved
against the RTL directly, which left six collision registers to a search
of 743 s in the last clean-clone run (Own checks, Proof time). ``make
equivalence`` now proves a chain, each netlist against the one before:

==========================  =================  =========  ============
Proof                       Reference          Mode       Wall time
==========================  =================  =========  ============
synthesized                 RTL                replace    11.2 s
placed                      synthesized        strict     1.0 s
routed                      placed             strict     1.0 s
==========================  =================  =========  ============

All three ended EQUIVALENT. The other steps were not timed one by one.
The routed-layout checks in CI gave the same setup and
hold slack as the whole sign-off run of c651043 (+0.390 and +0.065 ns),
since the flow rebuilds the same layout from the same commit.

The lock check is not applicable in a clone outside the project's folder,
where the originals of the locked limits are not present; the whole sign-off runs compare
it.

Two levels
----------

With the four-lane derivative, CI runs ``make test`` for both levels, one
after the other, and then each level's flow and checks side by side (the
eight-lane block at eight threads, the derivative at six). On a clean
clone of commit 337a584 outside the checkout, with an empty ``HOME`` and
the same four variables, it passed in 745 s (12 min 25 s). The function
checks took 167 s of mutants at eight lanes and 112 s at four. Both
levels' flows, sign-off layout checks, equivalence chains, four-state and
scan-shift runs passed, and the derivative's final DEF and GDS were the
same as those of the working build (31ec4604... and c4b376ef...).

Release 1.2
-----------

CI now also holds the eight-lane netlist, DEF and GDS to release 1.1's
hashes (``make check-release`` and its fault case) and merges both levels'
GDS (``make check-gds-merge`` and its fault case). On a clean clone of
commit 0bd3f45 outside the checkout, with an empty ``HOME`` and the same
four variables, it printed "ci: all steps passed" after 848 s (14 min
8 s), on an otherwise idle machine. A clean clone of commit 785cf06 had
passed in 979 s while the four-lane release run and the clean-clone
``make signoff`` ran beside it.

Release 1.3
-----------

CI now runs the lock, design and bench checks of both base configurations
and coverage and mutants on both ECO configurations, rebuilds both base
layouts and holds them to their hashes, applies each level's ECO through
its GDS and hash check, and runs the ECO layouts' sign-off layout, timing
and frozen checks, their equivalence chains, four-state and scan shift,
and the GDS merge of the ECO GDS files. On a clean clone of commit afaa3ed
outside the checkout, with an empty ``HOME`` and the same four variables,
it printed "ci: all steps passed" after 1,238 s (20 min 38 s), on an
otherwise idle machine; ``make test`` took about 9 minutes of it. A clean
clone of commit 08807b2 had passed in 1,875 s while both release runs, the
extra DRC rules and the clean-clone ``make signoff`` ran beside it.

Release 2.0
-----------

CI now runs the lock, design, bench, coverage and mutant checks of both
base configurations, rebuilds both layouts through GDS with their hash
checks and fault cases, and runs the floorplan, grid, route and spare
checks with their fault cases, the early run, the sign-off layout and
timing checks, the equivalence chains, four-state and scan shift at both
levels, and the GDS merge. On a clean clone of commit aefa77a outside the
checkout, with an empty ``HOME`` and the same four variables, it printed
"ci: all steps passed" after 1,185 s (19 min 45 s), while the clean-clone
``make signoff`` and the kit's extra rules on the eight-lane GDS ran
beside it.

Release 2.1
-----------

CI adds the metal-only ECO trial at both levels. It lays out each trial
base and ECO through GDS with their hash checks, and runs the ECO's spare
check with its bound-list fault case, the route, equivalence, four-state
and scan checks, and sign-off's frozen check. At four lanes it also runs
sign-off's layout and timing checks. It then holds run main to its hashes
again. Each run was on a clean clone outside the checkout, with an empty
``HOME``, alone on the machine.

* **Commit 3686132.** With the layout and timing checks at eight lanes as
  well, CI took 1,871 s (31 min 11 s), over the aim.
* **Commit 96c6136.** Without those checks at eight lanes, where
  ``make signoff``'s whole run keeps them, CI printed "ci: all steps
  passed" after 1,510 s (25 min 10 s) (run record release_2_1).

Release 2.3
-----------

CI adds the 140 MHz speed grade as a third level, with the checks of the
other two: the flow through GDS with its hash check and fault case, the
floorplan, grid, route and spare checks with their fault cases, the early
run, sign-off's layout and timing checks, the equivalence chain, four-state
and scan shift, and the merge of its GDS with the four-lane block's. The
three levels run side by side, at eight, six and eight threads. The
metal-only trials' rebuilds and checks leave CI; ``make signoff`` keeps
them whole.

On a clean clone of commit f423c24 outside the checkout, with an empty
``HOME`` and the same four variables, with nothing beside it but a picture
of the layout for one minute at its start, CI printed
"ci: all steps passed" after 1,056 s (17 min 36 s), against 1,510 s for
release 2.1 with the trials. ``make test`` takes the three levels one after
the other, and the three flows, checks and sign-off subsets after it ran
together. The grade's netlist, final DEF and GDS rebuilt equal to
``runs/nushagak_sld_g140.sha256``, and those of the other two levels to
their lists. A second clean clone, of commit 19800ab, which changes
documents and records only, passed in 924 s (15 min 24 s) with nothing
else running on the machine.
