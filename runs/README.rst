Runs
====

Every run of the flow or of ``signoff`` that decided something gets a row in this table, and a
record of its own next to this file, failed runs included. Rows are added as runs end, so the
table holds only its column names until the first run. Timing figures are in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95. Overflow is the global router's, DRC is the count of
violations, and area is the standard-cell area in um2.

=====  =====  ======  =============  =====  =====  =====  ========  =====  =====  ======
Run    Date   Commit  Stage reached  WNS    TNS    Hold   Overflow  DRC    Area   Record
=====  =====  ======  =============  =====  =====  =====  ========  =====  =====  ======
