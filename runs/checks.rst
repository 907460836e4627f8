Project checks seen failing
===========================

Each of the project's own checks was run once on a bad input, to see it
fail.

===============================  ============================================  =================================================
Check                            Bad input                                     Result
===============================  ============================================  =================================================
``scripts/check_latency.sh``     ``+sum_limit=11``, then ``+record_limit=19``  ``latency: FAIL``, worst 12 and 20 cycles
``scripts/check_floorplan.tcl``  bank ``u_bank_1`` turned to R90 in a copy     exit 1, "u_bank_1.u_macro is upright (R90)"
``scripts/check_floorplan.tcl``  placed top before ``utilization`` was listed  "FAIL whole block at 44.3% of the core"
``scripts/check_floorplan.tcl``  ``CHECK_SLVT_LIMIT=0.05`` on the placed top     "FAIL SLVT share at most the test limit 0.05"
``scripts/check_floorplan.tcl``  run 30's routed top, an SE pin on scan_in[0]   "FAIL every scan flop takes scan_en on SE, through buffers and delay cells only (1 do not)"
``make -C model check``          ``PERTURB=zigzag``, ``rate``, ``dist``        each self-check fails, make exits 2
===============================  ============================================  =================================================
