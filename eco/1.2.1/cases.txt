# Bench runs that hold the revision's new cases, and the failure that each
# must give on release 1.2's RTL. Every other run must pass there.
test=swap,tlib_race=writeback              BENCH FAIL: library race, CTRL.LIB written back
test=mbist,                                BENCH FAIL: MBIST restart:
test=resets,reset=fabric,tlib_race=hresetn BENCH FAIL: library race, hresetn released
