Power split of release 2.1
==========================

Release 2.1 draws 21.17 mW at 6.009 ns and 18.94 mW at 7.011 ns in sign-off's
workload run, and sign-off gives that power only by group of cells. The next
release is planned as a new layout of the same function with less power and
fewer cells, so we split the power of the routed 2.1 block by unit, by kind of
cell and along the clock network, with each clock gate's duty, the power the
beat path and the accumulators spend in cycles without a beat, and the bank
accesses. ``make power-split`` does all of it for a build folder and a grade
with the project's own simulation and analysis, and reads nothing of
sign-off's but its recorded figures, for the comparison.

The layout is the one of ``build/korcula_rrx_eco``, whose final DEF has the
SHA-256 ``c53ff072717d...``. The figures below come from a fresh rebuild of
the release 2.1 commit on a clean checkout, whose final DEF has the same
SHA-256 and whose final netlist is byte for byte the same. The same commands
on the release build itself gave the same 21.045 mW at 6.009 ns.

Method
------

Activity. The simulator runs the testbench's ``+test=workload`` (four segments
of 256 beats, 7 beats in 16 cycles, then the report and the readback of every
segment) on the final netlist with the kit's cell and SRAM models, at
``+period_ns`` of the grade, and ends in ``BENCH PASS``. The run takes
33.53 us at 6.009 ns (5,580 ``clk_core`` cycles) and 36.95 us at 7.011 ns
(5,269 cycles), the same 33,534.467 ns that sign-off's run reports at
6.009 ns. The flops start from random states, as in sign-off's runs. Started
from X, the data registers without a reset stayed unknown for up to 25 us and
the total came out 0.045 mW lower. A second random start moved it by
0.006 mW. One run writes the activity of every net (SAIF) and the waveform of
the design (VCD, 248 MB, kept in the build folder). Neither counts a glitch
within a time step, and the netlist has no cell delays.

The simulator writes nets only, so ``scripts/power_split.py activity`` puts
each net's activity on every pin of it. The power analysis then annotates
163,833 of 164,408 pins (99.65%). The other 575 are the open outputs of the
spare gates.

Parasitics. ``flow/parasitics.tcl`` extracts the final DEF with the kit's
nominal rules, as the views and sign-off do, and here the capacitance is not
scaled (``CAP_SCALES="typ 1"``).

Power. ``flow/power.tcl`` reads the final DEF in OpenROAD, so fill and antenna
cells are counted too, with the typical Liberty of the cells
(``sg13g2_stdcell_typ_1p20V_25C``) and of the SRAM, the grade's functional
SDC with propagated clocks, the nominal SPEF and the activity, and writes the
internal, switching and leakage power of every instance. It does that three
times. The second time only the clock network's pins toggle, so a register's
internal power there is the power of its clock pin. The third time the
registers' D and SCD pins toggle too, and what that adds is the power of the
data inputs. The data part of a register is everything but its clock pin.

Units. A cell belongs to the unit in its path. The layout's own cells carry
no path. A clock tree or hold buffer belongs to the one unit it drives, and a
clock buffer that drives several units belongs to the clock root. Any other
added cell (repair buffers, port buffers, remapped gates) belongs to the unit
that drives it, or, behind an input port, to the unit it drives. What is left
is the scan enable tree and the top level (the reset register, its fanout and
the bank read mux). ``scripts/power_split.py`` stops on an instance whose name
fits none of these, or on a cell of no known kind.

Clock network. The script traces each clock from its port through buffers and
gates to the register, gate and SRAM clock pins. A gate's duty is its output's
toggles over its clock's, counted over the whole run (for the ring
interface's gates, over ``clk_ring`` cycles). The tree from the root is also
shared out among the sinks below each of its buffers, equally per sink, to give
each gate its root share.

Beat cycles. A cycle runs from one rising edge of ``clk_core`` to the next,
and with no cell delay each toggle belongs to the cycle of the edge that
caused it. The script reads the waveform and, for each part, counts the
toggles of each cell's output, clock pin and data input in cycles without a
beat, and shares the cell's power out in the same proportion. The gates'
internal power and all leakage count by cycles. For the beat path a cycle has
a beat when the port register loads one at its opening edge, and a data input
belongs to a beat when its register takes it at the next edge. For a slice's
accumulators a cycle has a beat when the slice's entry register loaded one at
its opening edge or at the one before (the add, then the taps' load).

Banks. The script samples each SRAM's MEN, WEN, REN and address bits 7:6 at
every rising edge to count reads and writes per segment, and adds up the
Liberty's energy of each clock edge for the state the SRAM was in.

Commands, about 6 minutes a grade on 4 threads (the simulation with its
waveform up to 2 minutes, the extraction and the connectivity a minute once a
build, the three analyses 1.5 minutes, the split with the waveform 1.7
minutes)::

   make power-split THREADS=4 POWER_BUILD_DIR=/var/cache/korcula-rrx/rebuild21/src/build/korcula_rrx_eco \
       POWER_GRADE=166 POWER_REFERENCE=build/signoff/eco21_166_record/report.json
   make power-split THREADS=4 POWER_BUILD_DIR=/var/cache/korcula-rrx/rebuild21/src/build/korcula_rrx_eco \
       POWER_GRADE=142 POWER_REFERENCE=build/signoff/eco21_142_record/report.json
   python3 scripts/power_split.py record --json .../power/166/split.json --json .../power/142/split.json --out TABLES

Each grade's own tables, with every gate family, are in
``20_power_split/tables_166.rst`` and ``tables_142.rst``, and every gate with
its unit, registers, duty and power in ``gates_166.csv`` and
``gates_142.csv``. Both are generated by ``scripts/power_split.py split``.
Before the split, the target runs the script on its two bad inputs in
``tests/cases``, which it must stop on::

   power split: activity annotated on 90.0% of pins (9 of 10), below 95%
   power split: cannot classify instance u_mixer._12_: its name belongs to no unit and to no cell the layout adds

Results
-------

Power is in mW at the typical corner, as the tool gives it. A unit's clock
column holds its clock tree buffers, gates and register clock pins. In the
gate table, Below is the gate with the buffers, wires and register clock pins
under it, and Root share its part of the tree above it. The 16 largest
families are listed. The beat table gives each part's power, the part of it
spent in cycles without a beat, and the share of cycles that have none.

Generated by scripts/power_split.py record from the splits at 6.009 ns and 7.011 ns.

Units
~~~~~

===================  ======  =============  ======  ==========  =============  ======  ==========
Unit                 Cells   6.009 ns (mW)  Share   Clock (mW)  7.011 ns (mW)  Share   Clock (mW)
===================  ======  =============  ======  ==========  =============  ======  ==========
slice 0              3172    1.847          8.8%    1.045       1.655          8.8%    0.928
slice 1              3132    1.659          7.9%    0.956       1.487          7.9%    0.849
slice 2              3143    1.888          9.0%    1.052       1.692          9.0%    0.934
slice 3              3144    1.808          8.6%    1.011       1.622          8.6%    0.899
slice 4              3123    1.739          8.3%    1.043       1.559          8.3%    0.928
slice 5              3115    1.775          8.4%    1.022       1.592          8.5%    0.909
slice 6              3154    1.658          7.9%    0.916       1.490          7.9%    0.817
slice 7              3128    1.727          8.2%    1.012       1.550          8.2%    0.901
banks                2819    0.840          4.0%    0.120       0.779          4.1%    0.103
detector             7027    0.628          3.0%    0.385       0.559          3.0%    0.338
STS generator        4393    0.838          4.0%    0.417       0.749          4.0%    0.367
ring interface       1201    0.478          2.3%    0.185       0.471          2.5%    0.184
ingress              740     1.418          6.7%    0.411       1.255          6.7%    0.361
report and readback  3091    0.455          2.2%    0.242       0.406          2.2%    0.213
core control         285     0.162          0.8%    0.153       0.140          0.7%    0.132
spares               704     0.000          0.0%    0.000       0.000          0.0%    0.000
top level            190     0.055          0.3%    0.007       0.050          0.3%    0.006
clock root           77      2.070          9.8%    2.070       1.774          9.4%    1.774
scan enable tree     215     0.000          0.0%    0.000       0.000          0.0%    0.000
fill and antenna     101511  0.000          0.0%    0.000       0.000          0.0%    0.000
total                147364  21.045         100.0%  12.048      18.832         100.0%  10.644
===================  ======  =============  ======  ==========  =============  ======  ==========

Kinds
~~~~~

====================  ======  ========  =========  =============  =====  ========  =========  =============  =====
Kind                  Cells   Internal  Switching  6.009 ns (mW)  Share  Internal  Switching  7.011 ns (mW)  Share
====================  ======  ========  =========  =============  =====  ========  =========  =============  =====
clock tree buffers    1451    2.819     3.100      5.920          28.1%  2.469     2.722      5.192          27.6%
clock gates           284     0.960     0.047      1.008          4.8%   0.844     0.043      0.888          4.7%
register clock pins   6674    5.121     0.000      5.121          24.3%  4.565     0.000      4.565          24.2%
registers, data part  6674    3.154     0.744      3.902          18.5%  2.866     0.676      3.547          18.8%
combinational         33891   1.190     3.123      4.318          20.5%  1.080     2.832      3.917          20.8%
hold buffers          383     0.101     0.022      0.123          0.6%   0.090     0.020      0.109          0.6%
SRAMs                 8       0.651     0.000      0.653          3.1%   0.614     0.000      0.615          3.3%
other                 104673  -0.000    0.000      0.000          0.0%   -0.000    0.000      0.000          0.0%
====================  ======  ========  =========  =============  =====  ========  =========  =============  =====

Ten largest contributors
~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====================  =============  =====  =============  =====
Unit        Kind                  6.009 ns (mW)  Share  7.011 ns (mW)  Share
==========  ====================  =============  =====  =============  =====
slices      register clock pins   4.142          19.7%  3.698          19.6%
slices      combinational         3.220          15.3%  2.923          15.5%
slices      clock tree buffers    3.130          14.9%  2.776          14.7%
slices      registers, data part  2.822          13.4%  2.560          13.6%
clock root  clock tree buffers    2.070          9.8%   1.774          9.4%
slices      clock gates           0.785          3.7%   0.691          3.7%
banks       SRAMs                 0.653          3.1%   0.615          3.3%
ingress     combinational         0.484          2.3%   0.429          2.3%
ingress     registers, data part  0.414          2.0%   0.369          2.0%
ingress     register clock pins   0.294          1.4%   0.257          1.4%
==========  ====================  =============  =====  =============  =====

Largest register groups
~~~~~~~~~~~~~~~~~~~~~~~

==============  ===========================================  =====  ==========  ===========  =======  =============  =============
Unit            Registers                                    Flops  Clock pins  Data inputs  Outputs  6.009 ns (mW)  7.011 ns (mW)
==============  ===========================================  =====  ==========  ===========  =======  =============  =============
slices          ``gen_phase[*].u_slice.g_tap[*].sum_i[*]``   1152   1.286       0.500        0.225    2.011          1.812
slices          ``gen_phase[*].u_slice.g_tap[*].sum_q[*]``   1152   1.288       0.492        0.221    2.001          1.803
ingress         ``u_ingress.port_data[*]``                   96     0.097       0.159        0.107    0.364          0.330
slices          ``gen_phase[*].u_slice.capture_word[*]``     256    0.132       0.033        0.146    0.311          0.282
slices          ``gen_phase[*].u_slice.entry_continue[*]``   24     0.146       0.058        0.055    0.259          0.227
slices          ``gen_phase[*].u_slice.stage_flush_sum[*]``  192    0.073       0.136        0.026    0.234          0.213
slices          ``gen_phase[*].u_slice.history_minus[*]``    88     0.095       0.081        0.036    0.212          0.191
slices          ``gen_phase[*].u_slice.history_plus[*]``     88     0.090       0.080        0.035    0.205          0.185
slices          ``gen_phase[*].u_slice.stage_add_sum[*]``    192    0.094       0.065        0.030    0.189          0.172
ring interface  ``u_ring_if.g_register[*].value[*]``         344    0.000       0.143        0.001    0.144          0.141
slices          ``gen_phase[*].u_slice.entry_sample_i[*]``   48     0.048       0.042        0.048    0.138          0.125
slices          ``gen_phase[*].u_slice.entry_sample_q[*]``   48     0.049       0.042        0.037    0.129          0.117
==============  ===========================================  =====  ==========  ===========  =======  =============  =============

Clock network
~~~~~~~~~~~~~

========  ====================  =======  =====  =====  ===================  =============  =======  =====  =====  ===================  =============
Clock     Part                  Buffers  Gates  Nets   Register clock pins  6.009 ns (mW)  Buffers  Gates  Nets   Register clock pins  7.011 ns (mW)
========  ====================  =======  =====  =====  ===================  =============  =======  =====  =====  ===================  =============
clk_core  tree from the root    1.830    0.000  1.866  1.139                4.835          1.568    0.000  1.599  0.973                4.141
clk_core  clock gates           0.000    0.929  0.000  0.000                0.929          0.000    0.813  0.000  0.000                0.813
clk_core  tree below the gates  0.937    0.000  1.225  3.938                6.100          0.848    0.000  1.110  3.547                5.505
clk_ring  tree from the root    0.049    0.000  0.051  0.021                0.122          0.049    0.000  0.051  0.021                0.122
clk_ring  clock gates           0.000    0.031  0.000  0.000                0.031          0.000    0.031  0.000  0.000                0.031
clk_ring  tree below the gates  0.004    0.000  0.005  0.023                0.032          0.004    0.000  0.005  0.023                0.031
both      clock network                                                     12.048                                                     10.644
both      share of the block                                                57.3%                                                      56.5%
========  ====================  =======  =====  =====  ===================  =============  =======  =====  =====  ===================  =============

Clock gates
~~~~~~~~~~~

===================  ===========================================================  =====  =========  ===============  ==========  ===============  ===============  ==========  ===============
Unit                 Gates                                                        Count  Registers  Duty % 6.009 ns  Below (mW)  Root share (mW)  Duty % 7.011 ns  Below (mW)  Root share (mW)
===================  ===========================================================  =====  =========  ===============  ==========  ===============  ===============  ==========  ===============
slices               ``gen_phase[*].u_slice.g_tap[*].u_gate``                     96     2304       18.5             4.513       0.839            19.6             4.055       0.719
slices               ``gen_phase[*].u_slice.u_capture_gate``                      8      520        8.9              0.464       0.033            9.4              0.419       0.028
slices               ``gen_phase[*].u_slice.u_history_gate``                      8      176        18.8             0.311       0.060            19.9             0.279       0.051
slices               ``gen_phase[*].u_slice.u_write_gate``                        8      360        6.9              0.244       0.058            7.3              0.220       0.050
slices               ``gen_phase[*].u_slice.u_beat_gate``                         8      120        18.3             0.222       0.047            19.4             0.201       0.040
slices               ``gen_phase[*].u_slice.u_flush_gate``                        8      256        6.9              0.187       0.058            7.3              0.169       0.050
slices               ``gen_phase[*].u_slice.u_restart_gate``                      8      96         13.5             0.144       0.050            14.2             0.129       0.043
STS generator        ``u_sts_gen.g_state_column[*].g_state_byte[*].u_byte_gate``  16     128        2.0              0.062       0.129            2.1              0.055       0.111
ingress              ``u_ingress.u_port_gate``                                    1      96         18.3             0.146       0.002            19.4             0.132       0.002
slices               ``gen_phase[*].u_slice.u_command_gate``                      8      64         6.9              0.059       0.064            7.3              0.053       0.055
slices               ``gen_phase[*].u_slice.u_request_gate``                      8      64         2.0              0.032       0.090            2.1              0.028       0.077
slices               ``gen_phase[*].u_slice.u_flag_gate``                         8      32         6.9              0.045       0.070            7.3              0.040       0.060
ring interface       ``u_ring_if.g_register[*].u_gate``                           43     344        0.1              0.025       0.062            0.1              0.025       0.062
detector             ``u_detector.u_square_gate``                                 1      180        4.4              0.067       0.020            4.7              0.060       0.017
STS generator        ``u_sts_gen.u_key_gate``                                     1      128        7.4              0.080       0.003            7.8              0.072       0.003
report and readback  ``u_readback.g_entry[*].u_entry_gate``                       5      160        1.4              0.033       0.029            1.5              0.029       0.025
===================  ===========================================================  =====  =========  ===============  ==========  ===============  ===============  ==========  ===============

Beat broadcast and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  =====  =============  ==============  ==============  =============  ==============  ==============
Part                                      Cells  6.009 ns (mW)  Without a beat  Cycles without  7.011 ns (mW)  Without a beat  Cycles without
========================================  =====  =============  ==============  ==============  =============  ==============  ==============
beat inputs to the port register          200    0.242          0.137           81.7%           0.220          0.124           80.6%
port data registers                       96     0.364          0.090           81.7%           0.330          0.081           80.6%
port gate and its clock buffers           16     0.049          0.004           81.7%           0.044          0.004           80.6%
broadcast repeaters                       28     0.047          0.000           81.7%           0.042          0.000           80.6%
slice entry sample registers              96     0.267          0.000           81.7%           0.242          0.000           80.6%
slice beat gates and their clock buffers  42     0.101          0.033           81.7%           0.091          0.029           80.6%
root tree share of these gates                   0.049          0.040           81.7%           0.042          0.034           80.6%
accumulator registers                     2304   4.012          0.081           63.3%           3.615          0.066           61.1%
tap clock gates                           96     0.511          0.304           63.3%           0.452          0.259           61.1%
clock buffers below the tap gates         471    1.428          0.040           63.3%           1.292          0.033           61.1%
add logic                                 13882  2.366          0.005           63.3%           2.147          0.005           61.1%
root tree share of the tap gates                 0.839          0.531           63.3%           0.719          0.440           61.1%
========================================  =====  =============  ==============  ==============  =============  ==============  ==============

Banks
~~~~~

======  =========  =========  =========  =========  ==================  ==================  ==================  ==================
Bank    Segment 0  Segment 1  Segment 2  Segment 3  Tool 6.009 ns (mW)  Counted edges (mW)  Tool 7.011 ns (mW)  Counted edges (mW)
======  =========  =========  =========  =========  ==================  ==================  ==================  ==================
bank 0  112 / 96   112 / 96   112 / 96   112 / 96   0.082               0.749               0.077               0.680
bank 1  112 / 96   112 / 96   113 / 96   112 / 96   0.081               0.749               0.077               0.680
bank 2  112 / 96   112 / 96   113 / 97   112 / 96   0.082               0.750               0.077               0.681
bank 3  112 / 96   112 / 96   112 / 96   112 / 96   0.081               0.749               0.077               0.679
bank 4  111 / 96   111 / 96   111 / 96   112 / 96   0.081               0.746               0.076               0.677
bank 5  111 / 97   111 / 96   112 / 96   111 / 96   0.081               0.747               0.076               0.678
bank 6  111 / 96   112 / 96   111 / 96   111 / 96   0.083               0.748               0.078               0.679
bank 7  111 / 96   111 / 96   111 / 96   111 / 96   0.082               0.747               0.077               0.678
all                                                 0.653               5.985               0.615               5.432
======  =========  =========  =========  =========  ==================  ==================  ==================  ==================

Against sign-off
~~~~~~~~~~~~~~~~

===============================  ========================  =============  ========================  =============
Figure                           This split 6.009 ns (mW)  Sign-off (mW)  This split 7.011 ns (mW)  Sign-off (mW)
===============================  ========================  =============  ========================  =============
total                            21.045                    21.166         18.832                    18.938
internal                         13.997                    14.112         12.529                    12.629
switching                        7.036                     7.043          6.292                     6.298
leakage                          0.011                     0.011          0.011                     0.011
clock (tool group)               6.930                     6.925          6.080                     6.077
sequential (tool group)          9.020                     9.134          8.110                     8.208
combinational (tool group)       4.440                     4.445          4.030                     4.029
macro (tool group)               0.653                     0.662          0.615                     0.624
total, bank clock edges counted  26.377                                   23.649
===============================  ========================  =============  ========================  =============

Where the power goes
--------------------

The clock network draws 12.05 mW, 57% of the block at 6.009 ns (10.64 mW,
57%, at 7.011 ns). Of that, 5.12 mW is the registers' clock pins, 5.92 mW the
tree's buffers with the wires they drive, and 1.01 mW the 284 gates with
theirs. The tree from the root to
the gates runs in every cycle and takes 3.70 mW in its buffers and wires, 2.07
mW of it in the 77 buffers that feed several units (the clock root).

The slices take 14.1 mW, 67% of the block, and most of it is the tap
accumulators: 2,304 sum flops (35% of the 6,674 registers), their 96 gates,
the 471 clock buffers below those gates and 13,882 cells of add logic draw
8.32 mW, and 9.16 mW (44%) with their share of the root tree. The sum flops
draw 2.57 mW at their clock pins against 0.45 mW at their outputs, because a
live beat clocks all 24 bits of a tap while the add changes mostly the low
ones.

The tap gates are open in 18.5% of the cycles (18.1 to 18.9%), which is the
beat rate at the slices (1,024 beats in 5,580 cycles, 18.35%), so they gate
as closely as the function allows. The accumulators' flops, buffers and add
logic spend 2% or less of their power in cycles without a beat, all of it
restarts. What is paid in every cycle is the tap gates' own clock pins (0.30
of their 0.51 mW falls in cycles without a beat) and their share of the root
tree (0.53 of 0.84 mW), together 0.84 mW of the accumulators' 9.16 mW.

Gates of low duty whose share of the root tree is larger than what they clock:

=============================================  =====  =========  ======  ==========  ===========
Gates                                          Count  Registers  Duty    Below (mW)  Root (mW)
=============================================  =====  =========  ======  ==========  ===========
STS generator's state bytes                    16     128        2.0%    0.062       0.129
slices' read request                           8      64         2.0%    0.032       0.090
slices' clip flags                             8      32         6.9%    0.045       0.070
slices' flush command                          8      64         6.9%    0.059       0.064
ring interface's registers (``clk_ring``)      43     344        0.1%    0.025       0.062
=============================================  =====  =========  ======  ==========  ===========

The 188 registers behind no gate (2.8% of them) draw 1.16 mW at their clock
pins, 23% of all register clock-pin power: 12 in each slice (the valid of
each pipeline stage, the clear and the add decisions, whose 24 copies of
``entry_continue`` take 0.15 mW), 27 in the ingress (the flush command and
select, the drain counters), 16 in the detector, 15 in the core control, 15
on ``clk_ring`` in the ring interface, 10 in the report and readback, 8 in the
STS generator, and the reset register.

The beat path spends little without a beat. The broadcast's 28 repeaters
(0.047 mW) and the slices' 96 entry sample registers (0.27 mW) toggle only
with beats. Ahead of the port register, the 200 input and hold buffers on the
beat pins draw 0.24 mW, 0.14 mW of it in cycles without a beat, and the port
register's data inputs another 0.09 mW, because the testbench drives random
data on ``beat_data`` whenever ``beat_valid`` is low. A front end that holds
its data between beats would not cause that power. The port and beat gates'
clock pins and root share add 0.08 mW in cycles without a beat.

The ring interface's 344 register file flops draw 0.14 mW at their data
inputs while their gates open in 0.1% of the ``clk_ring`` cycles, since every
ring byte reaches all of their D pins.

Leakage is 0.011 mW at the typical corner. The spare gates, the scan enable
tree (static in the workload) and the fill draw nothing else, and the 383
hold buffers 0.12 mW.

Banks
~~~~~

Each bank takes 444 to 449 reads and 384 or 385 writes in the workload, 111
to 113 reads and 96 or 97 writes a segment: the read-modify-write of every
window but each tap's first, the detector's reads and the readback. The reads
vary with the detector's backward pass. One read on banks 1, 2, 4, 5 and 6
and one write on banks 2 and 5 come at the first clock edge, before the reset,
from the random start state.

The SRAM's energy at a clock edge depends on MEN, WEN and REN together (26.0
pJ for a read, 33.4 pJ for a write), and OpenROAD takes the three pins as
independent. Each bank ties MEN to REN on port A and to WEN on port B, so an
access counts with the square of its probability (0.080 for reads, 0.069 for
writes). The tool therefore counts 8% of a read's energy and 7% of a write's.
Setting REN's duty to 1 on bank 0 alone took the tool from 0.082 to 0.443 mW
for that bank. Counted edge by
edge, the eight banks draw 5.99 mW instead of 0.65 mW, and the block 26.38 mW
at 6.009 ns (23.65 mW at 7.011 ns). Sign-off's 0.66 mW of macro power agrees
with the tool's, so its totals carry the same shortfall of about 5.3 mW. The
tables above keep the tool's figures, and only the bank table and the last
line of the comparison count the edges.

Against sign-off
----------------

Our totals are 0.121 mW (0.57%) below sign-off's at 6.009 ns and 0.106 mW
(0.56%) below at 7.011 ns. Both take the same run length, count the same
cells (the DEF's 163,560 pin connections) and extract with the same nominal
rules. The switching power agrees within 0.007 mW and the clock group within
0.005 mW, so the activity and the parasitics agree. The difference lies in
the sequential group's internal power (0.114 and 0.098 mW lower here).

The registers' internal power depends on the slew at their clock pins. With
ideal clocks our analysis gives 21.203 mW, with 9.12 mW in the sequential
group (sign-off 9.134) but 6.99 mW in the clock group (sign-off 6.925). So
sign-off's sequential figure is close to ours with ideal clock slews, and its
clock group to ours with the propagated tree. Which slews sign-off gives them is
not in its report, and we did not read its scripts. Neither analysis counts
glitches, the port's own clock wire to the first buffer or pads, and both
count the banks as the tool does.

On the way
----------

* The simulator's activity file holds the nets of the scope only, since it
  writes nothing inside the kit's cell definitions. Read as it is, it
  annotated 273 pins, the ports. The script now writes it per pin.
* Instance names written with their dots escaped, as the simulator escapes
  them, annotated 14,867 pins. The analysis takes the dots as part of the flat
  name, so only the brackets are escaped.
* OpenROAD 26Q2 names its timing scenes, so ``sta::cmd_corner`` is gone and
  ``flow/power.tcl`` asks ``sta::cmd_scene``.
* Tie cells named after their flop (``..._DFF_P__2965``) had been taken as
  accumulator registers and the port data registers' ties as beat path cells.
  The sets now take registers by cell.

What was not measured
---------------------

* Glitch power: the netlist runs without cell delays, as in sign-off.
* Only the SRAMs' clock edges were counted. Their data input pins carry the
  same kind of condition (``B_WEN & B_MEN``) and are left as the tool gives
  them.
* The standard cells' conditions are taken as independent too (a flop's
  clock-pin energy depends on its Q, SCD and SCE). We did not check how much
  that moves.
* The root tree is shared among its sinks equally, not by pin capacitance.
* The split of a cell's power between cycles with and without a beat follows
  the count of its toggles, not the energy of each toggle.
* Only the typical corner, and leakage at 25 C.
* The workload is the testbench's, with random data on the beat and Ipatov
  pins in every cycle that does not carry the case's values.
* The SRAMs' read data is unknown until the first read of each bank (11.7 us),
  and its toggles before then are lost.

Activity behind the 3.0 plan
----------------------------

``scripts/plan_activity.py`` reads the same final netlist and workload
waveform and gives two figures that the power and area plan rests on: in how
many cycles some clock gate of a slice opens, over the run and between the
slice's first and last beat, and how often the upper bits of the tap
accumulators change when a tap loads. At both grades (6.009 ns shown, 7.011
ns in brackets)::

   plan activity: 5581 clk_core cycles
   plan activity: slice 0 21 gates, some gate open in 43.5% of all cycles; beats in cycles 1805 to 4144,
       43.8% of them, some gate open in 92.2%
   plan activity: a 12-bit sum changed in 173003 sum-cycles, its bits 6 and up in 24886 (14.4%)
   plan activity: a tap (I and Q) changed in 94575 tap-cycles, bits 6 and up of either sum in 21441 (22.7%)

Every slice gives the same within 0.2 points: some gate is open in 43.3 to
43.5% of all cycles (45.8 to 46.0% at 7.011 ns) and in 92.2% of the cycles of
the beat phase at both grades, where beats come in 43.8% of the cycles (7 in
16). Outside the beat phase, before the first beat (1,805 cycles: the ring
configuration and the start) and after the last (the detection, report and
readback, 1,436 cycles), the slices' gates are mostly shut. Bits 6 to 11 of a
sum change in 14.4% of the cycles in which the sum changes, the same at both
grades since the cycles are the same.
