Hand-off constraints: stand-alone SDC for each level, mode and corner
======================================================================

The project's SDCs set every port budget with ``at_mean_arrival``, a
procedure of the sign-off tool's installation (``/opt/signoff/sdc.tcl``).
Once the clock tree is built it returns ``-clock CLOCK -reference_pin PIN``
for the register whose clock arrival is nearest the mean, and the timer
then adds that register's propagated arrival to the input and output
delays. Chip integration has neither the procedure nor our database, so
``make handoff`` copied files that could not be read outside sign-off. The
hand-off now carries SDCs that stand alone, with the arrivals written in as
numbers. Everything else in the project's SDCs (clocks, uncertainty, case
analysis, drivers, loads, derates and exceptions) is kept as it is.

One file for each corner
------------------------

The reference register and its arrival both change with the corner. On
run 43's routed databases the writer picked these registers, which are also
the ones in sign-off's own ``effective.sdc`` of run 43 at SS, TT and FF.
The two modes pick the same ones. Arrivals are at the register's clock pin,
early and late with the 5% derates:

==========  ========  =======  =================================================  ==========  =========
Level       Clock     Corner   Reference register                                 Early (ps)  Late (ps)
==========  ========  =======  =================================================  ==========  =========
txs_lane    core_clk  slow     ``pass_quant[12]``                                 123.6       149.2
txs_lane    core_clk  typical  ``res_rate[8]``                                    90.0        107.5
txs_lane    core_clk  fast     ``table_data[62]``                                 71.7        84.8
linnet_txs  core_clk  slow     ``u_ingress.gen_copy[1].gen_beat[1].word_q[44]``   286.2       339.4
linnet_txs  core_clk  typical  ``u_decision.gen_param_entry[3].type_cost_q[69]``  215.0       253.2
linnet_txs  core_clk  fast     ``u_decision.gen_param_entry[3].type_cost_q[51]``  175.7       205.8
linnet_txs  cfg_clk   slow     ``u_regport.cfg_rdata[24]``                        60.2        73.9
linnet_txs  cfg_clk   typical  ``u_regport.held_write_data[15]``                  44.3        53.4
linnet_txs  cfg_clk   fast     ``u_regport.state_q[0]``                           35.2        42.0
==========  ========  =======  =================================================  ==========  =========

A single file per mode could keep ``-reference_pin`` and leave the arrival
to the reader's timer. We write numbers instead, so that no budget hangs on
a register deep inside the block, and a file for each corner then sits
beside the Liberty and SPEF files, which are named by corner already. Each
level has six SDCs, ``LEVEL_MODE_CORNER.sdc``, and the hand-off README
tells the integrator to read the one of the loaded corner.

How the files are written
-------------------------

``flow/common/handoff_sdc.tcl`` runs in ORFS's ``run`` target, one
session for each level, mode and corner. It reads the corner's Liberty,
the routed ``6_final.odb`` and the corner's SPEF from the views, sets
``::clock_tree_built 1``, sources the project's SDC and writes it back out
with OpenSTA's ``write_sdc``. Each ``-reference_pin`` is then replaced by
its arrival. OpenSTA adds the reference pin's early arrival to a ``-min``
delay and its late arrival to a ``-max`` delay, both at inputs and at
outputs, as its reports on the lane at the slow corner show:

.. code-block:: text

   report_checks -from [get_ports pass_start], max
      0.38  149.24 ^ pass_quant[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    600.00  749.24 ^ input external delay
   report_checks -to [get_ports res_dc_nz], max, capture clock
      0.38 1149.24 ^ pass_quant[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -30.00 1119.24   clock uncertainty
   -600.00  519.24   output external delay
   report_checks -to [get_ports res_dc_nz], min, capture clock
      0.28  123.58 ^ pass_quant[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  131.58   clock uncertainty
      0.00  131.58   output external delay

So an input delay grows by the arrival and an output delay shrinks by it.
At the lane's slow corner the 600 ps input budget becomes ``-max
749.2414`` and ``-min 123.5786``, and the 600 ps output budget becomes
``-max 450.7586`` and ``-min -123.5786``. The script then refuses the file
if it still holds a reference pin, a ``source``, an environment variable or
an absolute path, or if any ``get_pins`` or ``get_cells`` in it matches
nothing or a module's pin or instance. Both netlists are flat, so every
name is a port, a leaf pin, a leaf cell, a clock or a library cell. The
header of each file names the register and the two arrivals used.

``write_sdc`` merges the separate ``-cell_delay`` and ``-net_delay``
derates into one ``set_timing_derate -early 0.9500`` (and ``-late
1.0500``), which OpenSTA applies to both, so the timing is unchanged.

In shift mode OpenSTA passes no rising edge through the kit's ICG, because
the condition ``(ENA) + (!ENA * SE)`` on its falling arc disables the
default arc once ``scan_en`` is 1. The registers behind the gates then drop
out of the mean. Sign-off and the flat timing check read copies of the
kit's SEQ libraries without that condition, and the writer and the check
do the same, so the shift-mode references above match sign-off's.

How they are checked
--------------------

``scripts/check_handoff_sdc.sh`` takes the files as delivered in
``build/handoff``. For each level, mode and corner it runs plain OpenSTA
(``sta``, OpenSTA 3.1.0) with the hand-off netlist and SPEF, the
kit's libraries of that corner, the memories' Liberty and, at the top, the
lane's Liberty view of the corner, and reads the hand-off SDC with
``read_sdc``. A second session reads the project's SDC on the same files.
It fails on a missing file, a session that stops, any warning or error
after the libraries, or a worst setup or hold slack, overall or at any
port, that differs by more than 0.01 ps.

The second session runs in OpenROAD, with the kit's and the macros' LEF
read first. ``at_mean_arrival`` leaves the macros' clock pins out of the
mean, and it finds macros only in OpenROAD's database. In plain sta it
counts the memories' and lanes' clock pins as registers and picks another
reference, and the project's SDC then times differently from sign-off:

==============================  =================================================  ========================
Project SDC at the slow corner  Reference in plain sta                             Port slack against the
                                                                                   hand-off SDC
==============================  =================================================  ========================
txs_lane, func                  ``candidate_dequant[4]`` (not ``pass_quant[12]``)  up to 0.03 ps
linnet_txs, func                ``u_decision.gen_param_entry[0].types_q[10]``      up to 0.94 ps
                                (not ``word_q[44]``)                               (``coef_data[17]``)
linnet_txs, shift               as in func                                         up to 0.94 ps
==============================  =================================================  ========================

This is a further reason why integration can't use the project's SDCs
with the procedure alone.

OpenSTA keeps times as single-precision floats, and near the 10 ns shift
period the same slack reads up to 0.002 ps apart in the two sessions. The
limit of 0.01 ps covers that and nothing else. Every other file agrees to
within 0.0003 ps, the rounding of the four decimals written.

Result on run 43
----------------

``make handoff NUM_CORES=3`` ran on a copy of the checkout whose
constraints are those of release 1.3 (``de7c9f3``), holding run 43's
routed databases, views and SPEF files. It
wrote the twelve SDCs (857 lines for each lane file, 1,096 to 1,100 at the
top) and ran the check, in 7 min 55 s on three cores:

.. code-block:: text

   txs_lane_func_slow: PASS, setup WNS 9.1198 ps, hold WNS 20.1691 ps, 279 ports, largest difference from the project SDC 0.0002 ps
   txs_lane_func_typical: PASS, setup WNS 115.7623 ps, hold WNS 13.2973 ps, 279 ports, largest difference from the project SDC 0.0002 ps
   txs_lane_func_fast: PASS, setup WNS 170.7317 ps, hold WNS 6.6722 ps, 279 ports, largest difference from the project SDC 0.0001 ps
   txs_lane_shift_slow: PASS, setup WNS 7609.1187 ps, hold WNS 20.1691 ps, 279 ports, largest difference from the project SDC 0.0010 ps
   txs_lane_shift_typical: PASS, setup WNS 7715.7632 ps, hold WNS 13.2973 ps, 279 ports, largest difference from the project SDC 0.0010 ps
   txs_lane_shift_fast: PASS, setup WNS 7770.7325 ps, hold WNS 6.6722 ps, 279 ports, largest difference from the project SDC 0.0010 ps
   linnet_txs_func_slow: PASS, setup WNS 10.0531 ps, hold WNS 16.1564 ps, 296 ports, largest difference from the project SDC 0.0001 ps
   linnet_txs_func_typical: PASS, setup WNS 192.4575 ps, hold WNS 11.2335 ps, 296 ports, largest difference from the project SDC 0.0003 ps
   linnet_txs_func_fast: PASS, setup WNS 282.6629 ps, hold WNS 3.0671 ps, 296 ports, largest difference from the project SDC 0.0003 ps
   linnet_txs_shift_slow: PASS, setup WNS 578.7358 ps, hold WNS 16.1564 ps, 296 ports, largest difference from the project SDC 0.0010 ps
   linnet_txs_shift_typical: PASS, setup WNS 723.3484 ps, hold WNS 11.2335 ps, 296 ports, largest difference from the project SDC 0.0020 ps
   linnet_txs_shift_fast: PASS, setup WNS 783.6698 ps, hold WNS 3.0671 ps, 296 ports, largest difference from the project SDC 0.0001 ps
   handoff sdc: PASS

No session printed a warning after its libraries. The worst slacks are also
run 43's sign-off figures (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of each level's ``report.json``) to the
nanosecond digits that sign-off records:

==========  =====  ============================  ============================
Level       Mode   Setup WNS, slow/typical/fast  Hold WNS, slow/typical/fast
                   (sign-off of run 43, ns)      (sign-off of run 43, ns)
==========  =====  ============================  ============================
txs_lane    func   0.00912, 0.115762, 0.170732   0.020169, 0.013297, 0.006672
txs_lane    shift  7.609119, 7.715763, 7.770733  0.020169, 0.013297, 0.006672
linnet_txs  func   0.010053, 0.192457, 0.282663  0.016156, 0.011234, 0.003067
linnet_txs  shift  0.578736, 0.723348, 0.78367   0.016156, 0.011234, 0.003067
==========  =====  ============================  ============================

A bad input
-----------

``tests/cases/handoff_sdc_missing_port.sdc`` is a short lane SDC whose
output delays name ``res_ready``, a port that the lane does not have. Read
in place of the lane's functional SDC at the slow corner, it fails the
check on the warnings and on the slack:

.. code-block:: text

   $ bash scripts/check_handoff_sdc.sh --level txs_lane --mode func --corner slow \
       --sdc tests/cases/handoff_sdc_missing_port.sdc
   txs_lane_func_slow: FAIL (2 warnings or errors in the handoff session, 548 port checks timed in one session only, slack differs from the project SDC), setup WNS 11.2180 ps, hold WNS 27.5994 ps, 279 ports, largest difference from the project SDC 27.7192 ps
     read .../tests/cases/handoff_sdc_missing_port.sdc, first messages:
     Warning 366: handoff_sdc_missing_port.sdc line 11, port 'res_ready' not found.
     Warning 366: handoff_sdc_missing_port.sdc line 12, port 'res_ready' not found.
   handoff sdc: FAIL

A hand-off folder without the files (``--handoff`` on an empty path) fails
with the missing files named.

Not checked
-----------

Only OpenSTA has read the files. ``make handoff`` was run on run 43's
databases, not inside a ``make signoff`` from a clean checkout, so no
release has delivered these files yet. The check reads the kit's SEQ
libraries with the ICG condition removed in both modes, so the files were
not timed with the kit's Liberty as delivered. The memories have a typical
view only, at every corner, as in sign-off.
