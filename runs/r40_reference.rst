Reference rebuild of release 1.0 before the level refactoring
=============================================================

Run r40 is ``make gds THREADS=12`` in a clean clone of commit ``b276b36``,
the last commit before the flow scripts were shared between two levels, with
an empty build folder, on 2026-12-23 from 20:48 to 22:24 UTC. The final
databases of r32 and r38 did not survive the change of machine, so r40 gives
the 1.0 final DEF that the refactored flow must reproduce. r32 and r38 built
the same scripts and wrote byte-identical final DEFs.

The run stopped after the GDS. The release 1.1 ECO on its database was
started and stopped before its ECO stage, so that the derivative could take
the detailed router, and no reference ECO DEF exists yet.

::

  detailed route: 0 violations, 1760 s
  func  after  setup WNS     16.6 ps  TNS        0.0 ps      0 endpoints  hold WNS      6.0 ps      0 endpoints
  shift after  setup WNS    495.3 ps  TNS        0.0 ps      0 endpoints  hold WNS      6.0 ps      0 endpoints
  logic     67993 cells     10375.6 um2

These are the ECO stage's figures of r32 and r38. The final DEF's SHA-256 is
``171ca532020f1dced0de6febaf4729cfcf4601f22575da1bcff74a11742cff96``.
Its placement DEF (``4_place.def``, SHA-256 ``65900fa9...``) and its stage
reports up to global routing are identical to those of the shared flow
(r44), apart from the global router's run time, and r44's final DEF is
byte-identical to it.
