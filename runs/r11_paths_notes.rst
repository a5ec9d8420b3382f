.. Notes on the worst paths of run r11, placed by scripts/path_excerpts.py
.. after each excerpt of runs/r11_paths.rst. Each note names the endpoint it
.. was written for, and the script stops if the worst path has moved.

.. _summary:

The setup paths of the shift mode are those of the functional mode, timed against the 40 ns shift period, and the worst hold path is the same scan stitch in both modes, because the hold check on ``SCD`` is timed with ``scan_en`` held at 0 as well. sta.tsv lists clock latencies before derating, so a launch latency in setup.rpt is 1.05 times the listed one and a capture latency 0.95 times.

Four points stand out. The adder-stage bound keeps clock latency, so its paths count in path group clk_sample and not in the path delay group, and setup.rpt never shows them in full. Both ends of the worst clk_sample path, in the lane 2 mixer, hang on the center tap's tree, while the other lane 2 registers in the reports hang on the south tap, and the reports cannot tell whether the mixer was placed in the center band or the tap choice missed it. Three hold buffers sit on the worst AHB input path and take 0.34 ns of its setup margin. The release of the sample reset ends in six ``sg13g2_buf_1`` cells at fan-outs up to 8 with slews up to 0.37 ns.

.. _func-setup-reg-clk_sample:

:Endpoint: g_lane[2].u_lane.u_mixer.imag_low_q[25]$_DFF_P_/D

Logic depth limits this path. After the flop's 0.55 ns clock to output, 26 cells, all but one of them logic and mostly of drive strength 1, run in an alternating ``a22oi`` and ``o21ai`` chain that reads as a ripple carry. The -0.47 ns skew is the derate on two 4.5 ns latencies of the same tree, of which reconvergence gives 0.29 ns back. A faster adder form for this sum, or stronger cells along the chain, would be tried next.

.. _func-setup-reg-clk_fabric:

:Endpoint: u_config_cdc.request_held[19]$_DFFE_PP_/D

Only sta.tsv covers this path, so its stages are not known. It keeps 2.46 ns of the 10 ns period with latencies equal within 4 ps, and nothing needs doing.

.. _func-setup-memory-read:

:Endpoint: u_detector.memory_rdata_q[63]$_DFF_P_/D

The macro's access time (6.78 ns at ``A_DOUT[63]``) is the whole data path, as the register's ``D`` pin is 0.3 ps of wire away. The capture clock comes 0.18 ns after the macro's, and 300 of the 640 read endpoints lie within 0.1 ns, so every read has about this margin. Only an earlier macro clock would add to it.

.. _func-setup-memory-write:

:Endpoint: g_lane[0].u_lane.u_cap_ram.u_macro/A_BM[63]

The mask input of the lane 0 capture memory keeps 3.90 ns, and sta.tsv lists no latency for the macro. Writes have ample room, so the earlier macro clock that the read path shows costs nothing here.

.. _func-setup-input:

:Endpoint: u_host.hrdata_q[5]$_DFFE_PP0P_/D

The port budget sets this path. Data leaves the port 7.56 ns into the cycle (4.5 ns of input delay after the reference register's clock at 3.06 ns), and address decode and read-data selection take 3.81 ns of the rest, 0.34 ns of it in three hold buffers (``hold51558``, ``hold52979``, ``hold53736``). All five listed paths start at ``ahb_haddr[11]``, so keeping the hold buffers off this bit's setup path would be tried first.

.. _func-setup-output:

:Endpoint: ahb_hrdata[22]

The read data register keeps 2.02 ns under the 5.0 ns output budget, which is measured from the clk_fabric reference register. sta.tsv gives no stages, and at this margin nothing needs doing.

.. _func-setup-bound-u_ionogram_old_q-u_ionogram_sum_q:

:Endpoint: u_ionogram.sum_q[22]$_DFF_P_/D

The ionogram adder stage keeps 1.01 ns under its 4.8 ns bound, about 4.0 ns against the 7.81 ns period, so the 3 ns reserve holds with 1 ns to spare. Because the bound keeps clock latency, these paths fall in path group clk_sample below its five listed paths, and a report of this bound alone would be needed to see the stages.

.. _func-setup-bound-clk_sample-clk_fabric:

:Endpoint: u_sample_reset_sync.stage1_q$_DFF_PP0_/D

The fabric-side synchronizer of the sample reset takes its input from a leaf of the sample reset's buffer tree (``_028955_``), so 19 of its 20 cells are buffers and wire and fan-out make up the 4.31 ns. It keeps 3.10 ns of the 7.8 ns bound. A branch from the synchronizer output ahead of the tree would remove most of the delay if the bound were tightened.

.. _func-setup-bound-clk_fabric-clk_sample:

:Endpoint: u_fabric_reset_sync.stage1_q$_DFF_PP0_/D

The fabric reset reaches the sample-side synchronizer through a chain of ``max_length``, ``load_slew`` and ``rebuffer`` buffers (20 of 21 cells), which marks a long wire. 3.33 ns remain of the 7.8 ns bound, so nothing is needed.

.. _func-setup-bound-rst_fabric_n:

:Endpoint: u_sample_reset.u_sync.stage2_q$_DFF_PN0_/RESET_B

The reset port and the recovery time take 0.93 ns of the 7.8 ns bound. Nothing is needed.

.. _func-setup-reset-release:

:Endpoint: u_sample_regs.offset_base[29]$_DFFE_PP0P_/RESET_B

The release of the sample reset runs through 20 buffers, and the last six of them, ``sg13g2_buf_1`` at fan-outs of 4 to 8 with slews up to 0.37 ns, take 2.23 ns of the 5.15 ns, so buffer depth and weak drive set the path. The synchronizer's clock also arrives 0.66 ns after that of the register file behind its clock gate. A shallower reset tree of stronger buffers would be tried first.

.. _func-hold-reg-clk_sample:

:Endpoint: u_ionogram.rdata_q[93]$_DFF_P_/SCD

This is a scan stitch. A lane 2 comb register drives ``SCD`` of an ionogram register with no cell between, and the capture clock behind the ionogram's clock gate comes 0.21 ns after the launch clock behind the lane 2 comb gate, so clock skew sets the 0.078 ns. A delay cell on this stitch, or a chain order that follows clock latency, would be tried next. 5,130 endpoints lie within 0.1 ns of it.

.. _func-hold-reg-clk_fabric:

:Endpoint: u_host.g_rate[3].rate[20]$_DFF_PP0_/SCD

This is also a scan stitch, from one host rate register to the next with no cell between and 0.16 ns of skew against it. The remedy is that of the sample-side stitch.

.. _func-hold-memory-read:

:Endpoint: u_xform.bank_rdata_q[3]$_DFF_P_/D

A macro output holds its data 1.42 ns longer than the register needs. Nothing is needed.

.. _func-hold-memory-write:

:Endpoint: u_ionogram.g_bank[0].u_row_ram.u_macro/A_MEN

sta.tsv lists no clock for the macro, so the 0.12 ns cannot be split into skew and the macro's hold time here. It is one of 136 macro inputs within 0.1 ns, all met, so nothing is needed.

.. _func-hold-input:

:Endpoint: u_host.address_word_q[3]$_DFFE_PP0P_/D

The AHB inputs have a minimum input delay of zero at the reference register's clock, so their hold rests on the port buffering against the register's latency. 0.26 ns remains, and nothing is needed.

.. _func-hold-output:

:Endpoint: scan_out[1]

A scan output with a zero minimum output delay keeps 0.52 ns. Nothing is needed.

.. _func-hold-bound-u_ionogram_old_q-u_ionogram_sum_q:

:Endpoint: u_ionogram.sum_q[30]$_DFF_P_/D

The bound limits only setup, so this is an ordinary clk_sample hold check of the adder stage, from an old value to its own sum bit. 0.27 ns remains.

.. _func-hold-reset-release:

:Endpoint: u_ionogram.drain_link_q[1]$_DFFE_PP0P_/RESET_B

Removal at the ionogram keeps 0.50 ns against a capture clock 0.20 ns later than the launch. Nothing is needed.

.. _shift-setup-reg-clk_sample:

:Endpoint: g_lane[2].u_lane.u_mixer.imag_low_q[25]$_DFF_P_/D

The functional path of section 1.1, timed against the 40 ns shift period. Nothing is needed.

.. _shift-setup-reg-clk_fabric:

:Endpoint: u_config_cdc.request_held[19]$_DFFE_PP_/D

The path of section 1.2 against the 40 ns period.

.. _shift-setup-memory-read:

:Endpoint: u_detector.memory_rdata_q[63]$_DFF_P_/D

The path of section 1.3 against the 40 ns period.

.. _shift-setup-memory-write:

:Endpoint: g_lane[0].u_lane.u_cap_ram.u_macro/A_BM[63]

The path of section 1.4 against the 40 ns period.

.. _shift-setup-input:

:Endpoint: u_host.hrdata_q[5]$_DFFE_PP0P_/D

The path of section 1.5. The 4.5 ns input budget stays as in functional mode, and the 40 ns period leaves 30.89 ns.

.. _shift-setup-output:

:Endpoint: ahb_hrdata[22]

The path of section 1.6 against the 40 ns period.

.. _shift-setup-bound-clk_sample-clk_fabric:

:Endpoint: u_row_fifo.ram_wdata[31]$_DFFE_PP_/D

The row CDC's storage reaches the row FIFO's write data through 13 cells, where a ``load_slew`` buffer and a ``rebuffer`` inverter of drive strength 1 each drive a load near 58 at slews above 0.3 ns, so weak drive on long wires sets the path. It keeps 3.35 ns of the 7.8 ns bound, as in functional mode, where it comes third after the reset synchronizers. Stronger cells in those two places would be tried first.

.. _shift-setup-bound-clk_fabric-clk_sample:

:Endpoint: u_config_cdc.target_request[22]$_DFFE_PP_/D

The reset synchronizer path of section 1.9 does not appear in shift mode, and the worst crossing is a word of the configuration CDC with 6.24 ns of the bound left.

.. _shift-setup-bound-rst_fabric_n:

:Endpoint: u_sample_reset.u_sync.stage2_q$_DFF_PN0_/RESET_B

The path of section 1.10, unchanged.

.. _shift-hold-reg-clk_sample:

:Endpoint: u_ionogram.rdata_q[93]$_DFF_P_/SCD

The scan stitch of section 2.1, with the same slack. This is the path that shifting uses.

.. _shift-hold-reg-clk_fabric:

:Endpoint: u_host.g_rate[3].rate[20]$_DFF_PP0_/SCD

The scan stitch of section 2.2.

.. _shift-hold-memory-read:

:Endpoint: u_xform.bank_rdata_q[3]$_DFF_P_/D

The path of section 2.3.

.. _shift-hold-memory-write:

:Endpoint: u_ionogram.g_bank[0].u_row_ram.u_macro/A_MEN

The path of section 2.4.

.. _shift-hold-input:

:Endpoint: u_host.address_word_q[3]$_DFFE_PP0P_/D

The path of section 2.5.

.. _shift-hold-output:

:Endpoint: scan_out[1]

The path of section 2.6.
