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

Reference build of the release 1.1 ECO (r48)
--------------------------------------------

Run r48 is ``make eco1 THREADS=8`` in the same clone of ``b276b36`` on r40's
1.0 final database, on 2026-12-24 from 03:06 to 03:38 UTC. ``b276b36``
differs from r38's commit ``b1081e9`` only in run records, the README and the
release notes,
and r37 (8 threads) and r38 (12 threads) wrote the same ECO DEF, so r48
stands for r38's ECO DEF. Its ECO stage log reads as r38's::

  Placement: 85 new cells on the sites of 307 fillers, 22 of them with a gap to refill; 7 buffers on the clear nets
  Nets of the change: 171, 85 of them with 1.0 wires taken off
  Detailed route: 0 violations, 0 nets without routes, 1146 s
  Cells: 107 added (filler included), 307 fillers removed

The ECO's final DEF's SHA-256 is
``178992fa33817ee0639576d8660919678859190a109b883b3d09355e38e8d324``.
The sign-off command and the own checks were not run on r48; it serves only
as the reference DEF.
