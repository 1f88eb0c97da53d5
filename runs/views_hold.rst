Hold in the timing views' report
================================

The first whole sign-off run found hold met at SS (+8 ps), while the
report that the view stage writes beside its timing models read -82 ps at
SS. The two disagreed by 90 ps with the same database and constraints.

Cause
-----

The view script of that run extracted the routed wires and wrote them as
SPEF, but never read them into the timer, so its report and its models
were timed with no wire parasitics at all. Corners were not mixed: that
script already wrote each corner's model in a session of its own.

The cause was shown on the routed database of run ``signoff_r3`` (commit
537cccc, ``10_final.odb``) at SS with the functional constraints, in one
session, before and after reading the routing stage's extraction::

    no parasitics: setup WNS 63.3 ps hold WNS -88.6 ps
    extracted: setup WNS -15.6 ps hold WNS -3.6 ps

Sign-off read -15.6 ps of setup and -1.6 ps of hold at SS on the same
database. The 2 ps of hold between the two comes from sign-off's own
extraction.

Fix
---

``flow/scripts/views.tcl`` now reads back each corner's SPEF in the
session that writes that corner's model and report. The views have not
been rebuilt on a signed-off database yet, so the new report has not been
compared with sign-off.
