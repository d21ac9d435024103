Back-end trial on a routed window
=================================

No full run has finished detailed routing yet, so the stages after it (the
timing ECO, fill, final and the GDS) were first run on a small routed
database: ``flow/route_window.tcl`` on run 7's globally routed database,
keeping the 4,419 cells of the 40 um window at 60 60 100 100 um, with the
grid of run 8 drawn again (0.6 um straps every 2.7 um, one-cut stacks) and
two router iterations (816, then 106 violations). The window then has its
routed database (``route.odb``, written since commit cfb3c22). All of this
ran in a scratch folder on three threads, with the flow's scripts of commits
cfb3c22 to 61c302a.

What the window lacks
---------------------

Its cells are cut off from the clock roots, the SRAMs and every port, so
nothing in it is timed: the stages ran with a scratch SDC that only creates
the two clocks and holds ``scan_en`` at 0. Every port is unconnected, and
OpenSTA's reader stops on the empty ``*PORTS`` section that ``write_spef``
then writes (STA-1670); for the trial a copy of the ECO script deleted that
line before reading. With no timing to mend, the ECO's repair path was forced
(``ECO_FORCE=1``) and the trial copy sized up 30 inverters and buffers by
hand after repair, as a repair would.

Findings
--------

* First attempt (flow of commit cfb3c22, whose ECO extracted its parasitics
  in the same session as its repair and routing): the router's pass after repair stopped with DRT-0206, 558
  nets broken ("checkConnectivity break"), although nothing had been
  changed. The same router pass on the same database without the extraction
  first ended with 0 violations and no break. Extraction drops the router's
  patches from the database in memory. Since commit 27dc7d3 the parasitics
  come from ``flow/extract.tcl`` in a session of its own, the ECO writes its
  database before its closing extraction, and a database with nothing to
  mend is copied through unchanged.
* Second attempt (flow of commit 27dc7d3, trial copy as above): 30 cells
  resized, 55 nets lost their wires and were routed again, and the router
  ended with 0 violations (also mending the 106 left by the window's own two
  iterations): ``eco: 30 cells new, resized or moved, 0 removed, 55 nets
  routed again`` and ``eco: after, ... 0 routing violations``.
* Fill: 1,140,500 filler cells (the die outside the window is empty rows),
  every site of every row covered.
* Final: database, DEF and netlist written; the timing report then stopped
  on the window's empty ``*PORTS`` section (the same reader error as above),
  which a full database with connected ports does not have.
* GDS: ``flow/stream_gds.py`` on the window's final DEF wrote the GDS with
  the technology vias VIA12 to VIA67 in use; ``flow/gds_picture.py`` drew it.

Not covered by this trial: repair on real timing, the DRT-1231 fallback of
the ECO, the final timing report, and run times at full size.
