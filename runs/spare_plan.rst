Committed spare plans (spare_part1, lp_part1, base_part1, g160_part1)
=====================================================================

Release 1.4's sign-off holds the number of added cells to the plan's
1,725 (69 clusters of 25 cells with a signal connection,
``signoff/pwlc_spare.toml``). A ``make signoff`` of ``5ad4c3d`` on two
other hosts counted 1,775, which is 71 clusters::

   pwlc_spare:goals:cells_added/max: 1775 (at most 1725)

Cause
-----

Until ``245ea2c`` the spare layout ran ``scripts/spare_plan.py`` in every
build. Where candidate centres lie at the same Manhattan distance, the
planner takes them in the order that ``numpy.argsort`` gives: the nearest
candidate for each fixed cluster, and the 40 nearest candidates when a
cluster moves toward the cells it serves. numpy 2.4.6 sorts on the widest
vector unit it finds, and the order of equal keys changes with it. This
host has AVX2 (numpy's ``X86_V3``) and no AVX-512 (``X86_V4``).

Run by hand on this host, on the DEFs that these layouts are built from,
with numpy held to its baseline dispatch (``NPY_DISABLE_CPU_FEATURES=X86_V3``)
against the AVX2 dispatch it takes by itself:

.. list-table::
   :header-rows: 1

   * - DEF (SHA-256, first 12 digits)
     - clusters
     - plan lines changed
     - clusters placed otherwise
   * - release 1.2's final DEF (``6a209f655170``), for release 1.4
     - 69 either way
     - 34 of 2,416
     - ``spare_04`` at capture box 0: 55.1 um against 65.1 um
   * - release 1.6's routed DEF before its spares (``dbf90d113282``)
     - 71 either way
     - 35 of 2,486
     - ``spare_57`` at capture box 3: 55.1 um against 65.1 um
   * - release 1.7.1's routed DEF before its spares (``9a2264dca2cb``)
     - 68 either way
     - 70 of 2,381
     - ``spare_56`` at capture box 3 and ``spare_65`` in the west part,
       10 um apart each

A scratch copy of the planner that broke each tie by a random key (12 seeds,
not committed) gave 69 clusters on release 1.2's DEF with 11 seeds and 71
with one. No AVX-512 host was at hand, so numpy's own order there was not
run; the 1,775 cells match 71 clusters, which a different order of equal
distances gives.

Fix
---

Each layout's plan is now made once and committed
(``make spare-plan-commit``, ``lp-spare-plan-commit``,
``lp2-spare-plan-commit``), with numpy held to its AVX2 dispatch
(``NPY_ENABLE_CPU_FEATURES=X86_V3``, which stops on a host without AVX2):

.. list-table::
   :header-rows: 1

   * - folder
     - layout
     - DEF planned from
     - clusters
   * - ``flow/spare_plan/``
     - release 1.4 (``spare1``)
     - ``6a209f655170``
     - 69
   * - ``flow/lp/spare_plan/``
     - release 1.6 (``lp3``)
     - ``dbf90d113282``
     - 71
   * - ``flow/lp2/spare_plan/``
     - release 1.7.1 (``lp2_6``)
     - ``9a2264dca2cb``
     - 68

Each committed plan gives its released layout byte for byte (Rebuilds
below), so no release changes. ``make spare-plan`` takes the committed plan
only when the layout's DEF has the committed digest; on any other DEF it
stops with both digests, as here with release 1.6's plan on release 1.2's
DEF (digests shortened)::

   FAIL flow/lp/spare_plan was planned on a DEF with SHA-256 dbf90d11...,
   and build/eco/layout/pwlc.def has 6a209f65...

The planner itself is unchanged, so the plans still record numpy's AVX2
order among equal distances.

Checks
------

``make check-spare-plan`` (``scripts/check_spare_plan.py``) makes the plan
again from the DEF with the committed digest, with numpy held to its AVX2
dispatch, and compares plan and report byte for byte.
``make check-spare-plan-bad`` runs the same check on a copy with the first
cell one site (0.48 um) away, on a copy whose digest has its first digit
changed, and on the plan of numpy's baseline dispatch; each must fail.

.. list-table::
   :header-rows: 1

   * - layout
     - ``check-spare-plan``
     - ``check-spare-plan-bad``
   * - release 1.4
     - SAME, 2,416 and 77 lines
     - fails on all three, as it must
   * - release 1.6
     - SAME, 2,486 and 79 lines
     - fails on all three, as it must
   * - release 1.7.1
     - SAME, 2,381 and 76 lines
     - fails on all three, as it must

Rebuilds
--------

Every committed plan was first checked against this host's builds: in
the workspace, with an empty build folder, ``make eco-layout``,
``lp-final`` and ``lp2-final`` rebuilt the three DEFs with the digests
above, and ``make spare-layout``, ``lp-layout`` and ``lp2-layout`` then
made the release GDS byte for byte (``59df8ad96fcc``, ``7145c06c253a``,
``dd02c1d75321``). A sign-off of that spare layout in the workspace
(``spare_whole3``) was killed by the kernel's OOM killer after 29 checks
had passed, beside three other runs, and decided nothing.

The parts of ``make signoff`` then ran on ``18b2403`` in clean clones with
empty build folders, side by side. Each ran the recipe's commands for its
releases after the layouts they start from.

.. list-table::
   :header-rows: 1

   * - run
     - releases
     - result
   * - ``spare_part1``, numpy held to its baseline dispatch
       (``NPY_DISABLE_CPU_FEATURES=X86_V3``) in every step
     - 1.4, 1.5
     - ``make spare-plan`` took the committed plan (69 clusters) on release
       1.2's rebuilt DEF. Release 1.4: SIGNOFF PASS, 32 checks, with
       ``cells_added`` 1,725, ``cells_moved`` 0 and ``cells_removed`` 0
       (the part's first sign-off was killed by the OOM killer, exit 137,
       and ran again in the same clone after the part); own checks 28 of
       28. Release 1.5: SIGNOFF PASS, 32 checks; own checks 32 of 32. GDS
       of releases 1.1, 1.2, 1.4 and 1.5 as released (``d4eb44de535d``,
       ``37e5fb586f59``, ``59df8ad96fcc``, ``25e4dd488545``).
   * - ``lp_part1``
     - 1.6, 1.7.1
     - ``make lp-layout`` and ``lp2-layout`` took the committed plans (71
       and 68 clusters). Both equivalence proofs passed. Release 1.6:
       SIGNOFF PASS, 32 checks (the part's first sign-off failed only
       ``frozen``, since this clone held no release 1.4 layout, which
       ``make signoff`` builds before it; ``spare_part1``'s was copied in
       and the sign-off ran again in the same clone after the part); own
       checks 35 of 35. Release 1.7.1: SIGNOFF PASS, 32 checks, 99.02 mW;
       peak and whole-run partial runs 5 of 5 each (97.404 and 42.901 mW);
       own checks 35 of 35. GDS as released (``7145c06c253a``,
       ``dd02c1d75321``).
   * - ``base_part1``
     - 1.1, 1.2
     - Release 1.1: SIGNOFF PASS, 31 checks; own checks 24 of 24. Release
       1.2: equivalence passed; SIGNOFF PASS, 32 checks; own checks 24 of
       24. GDS as released (``d4eb44de535d``, ``37e5fb586f59``). The part
       went on into release 1.3's part and was ended by hand there.
   * - ``g160_part1``
     - 1.3
     - Equivalence passed; SIGNOFF PASS, 32 checks (the part's first
       sign-off was killed by the OOM killer, exit 137, and ran again in
       the same clone after the part); own checks 26 of 26. GDS as
       released (``982044f09ad4``).

Between them the four parts ran every command of ``make signoff``'s
recipe on ``18b2403``: all seven sign-offs ended SIGNOFF PASS (31, 32, 32,
32, 32, 32 and 32 checks for releases 1.1 to 1.6 and 1.7.1), the own
checks passed 24, 24, 26, 28, 32, 35 and 35 of as many, the four
equivalence proofs passed, release 1.7.1's partial runs passed 5 of 5
each, and every GDS came out as released. ``make signoff`` itself did not
run whole in one go on this commit. ``.ci/run`` on a clean clone of
``18b2403`` with an empty home folder passed 35 of 35 steps in 24 m 28 s,
beside these runs.

Records: ``spare_part1_signoff.txt``, ``lp_part1_signoff.txt``,
``base_part1_signoff.txt`` and ``g160_part1_signoff.txt``.
