Release 1.2's metal-only ECO
============================

Copies of the scripts, patches, sign-off configuration and failing cases of
release 1.2's retry-limit ECO, as they stand at commit ``be15060``, which
holds them at their own paths (``eco/``, ``scripts/``, ``signoff/`` and
``tests/``) and runs them with ``make signoff``. Release 2.0 is a full layout
and needs none of them, so neither the build nor CI reads this folder. To run
them, check out ``be15060`` (README, Release).
