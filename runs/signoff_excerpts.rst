Sign-off excerpts
=================

Release 1.3 comes first: the ``--release`` run of each configuration in a clean checkout of commit 67ecd97, after that checkout's ``make signoff`` had built every level from an empty build folder and recorded runs/signoff.csv (2026-12-26), on bank layout run 13, predictor run 25 and top run 53, their revisions and the metal-only fix.
Each block gives the main items, any failing check and the verdict, printed from the run's report by ``scripts/signoff_excerpts.py``.

ldq_bank (release 1.3, --release run)
-------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.058818 ns (at least 0), ld2_addr[9] to g_entry[22].u_entry.addr[9]$_DFF_P_/D
   slack hold/func/FF: 0.010669 ns (at least 0), g_entry[4].u_entry.ssid[5]$_DFF_P_/QN to g_entry[0].u_entry.ssid[5]$_DFF_P_/SI
   ir drop/VDD: 0.64329 % (at most 1.5), 4.5 mV at macro_clock_buffer_0 (165.996, 51.03)
   ir drop/VSS: 0.61214 % (at most 1.5), 4.29 mV at macro_clock_buffer_0 (165.996, 51.3)
   electrical slew/func/SS: 0 pins over; worst _53055_/A 0.07746 ns (at most 0.09)
   goals die_area_um2: 13773 (at most 14000)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults


ldq_bank_eco (release 1.3, --release run)
-----------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.055232 ns (at least 0), ld1_entry[3] to g_entry[39].u_entry.addr[3]$_DFF_P_/D
   slack hold/func/FF: 0.009708 ns (at least 0), u_age.g_row[0].g_pair[28].i_older$_SDFFE_PP0P_/QN to u_age.g_row[32].g_pair[36].i_older$_SDFFE_PP0P_/SI
   ir drop/VDD: 0.64329 % (at most 1.5), 4.5 mV at macro_clock_buffer_0 (165.996, 51.03)
   ir drop/VSS: 0.61214 % (at most 1.5), 4.29 mV at macro_clock_buffer_0 (165.996, 51.3)
   electrical slew/func/SS: 0 pins over; worst _58976_/A3 0.06617 ns (at most 0.07)
   frozen ports: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen clock_tree: 0 changes
   frozen logic: 0 changes
   goals die_area_um2: 13773 (at most 14000)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults


ldq_pred (release 1.3, --release run)
-------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.046441 ns (at least 0), d4_ssid[13]$_DFF_P_/QN to dsp_wait_rob[59]$_SDFF_PP0_/D
   slack hold/func/FF: 0.006381 ns (at least 0), dsp_lqid[45] to d2_lqid[45]$_DFF_P_/D
   ir drop/VDD: 0.33557 % (at most 1.5), 2.35 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst d2_pchash[150]$_DFF_P_/D 0.0837 ns (at most 0.09)
   goals die_area_um2: 18298 (at most 18300)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults


ldq_pred_eco (release 1.3, --release run)
-----------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.018028 ns (at least 0), d3_pchash[22]$_DFF_P_/QN to d4_bypass_rob[31]$_DFF_P_/D
   slack hold/func/FF: 0.00082 ns (at least 0), dsp_lqid[52] to d2_lqid[52]$_DFF_P_/D
   ir drop/VDD: 0.33886 % (at most 1.5), 2.37 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst rebuffer6117/A 0.06642 ns (at most 0.07)
   frozen ports: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen clock_tree: 0 changes
   frozen logic: 0 changes
   goals die_area_um2: 18298 (at most 18300)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_pred_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults


ldq_pred_metal (release 1.3, --release run)
-------------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.046404 ns (at least 0), d4_ssid[13]$_DFF_P_/QN to dsp_wait_rob[59]$_SDFF_PP0_/D
   slack hold/func/FF: 0.006322 ns (at least 0), dsp_lqid[45] to d2_lqid[45]$_DFF_P_/D
   ir drop/VDD: 0.33557 % (at most 1.5), 2.35 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst d2_pchash[150]$_DFF_P_/D 0.0837 ns (at most 0.09)
   frozen ports: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen clock_tree: 0 changes
   frozen base_layers: 0 changes
   goals die_area_um2: 18298 (at most 18300)
   goals nets_rerouted/min: 15 (at least 15)
   goals nets_rerouted/max: 15 (at most 15)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_pred_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults


ldq_top (release 1.3, --release run)
------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.03568 ns (at least 0), d1_pc[237]$_DFF_P_/QN to u_pred/dsp_pc[237]
   slack hold/func/FF: 0.008531 ns (at least 0), lrb_in_lane2[47] to lrb_p1_lane2[47]$_DFF_P_/D
   ir drop/VDD: 0.77543 % (at most 1.5), 5.43 mV at load_slew94664 (381.996, 14.85)
   ir drop/VSS: 0.55457 % (at most 1.5), 3.88 mV at load_slew73371 (382.05, 181.98)
   electrical slew/func/SS: 0 pins over; worst load_slew76300/A 0.08723 ns (at most 0.09)
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults


ldq_top_eco (release 1.3, --release run)
----------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.013186 ns (at least 0), u_bank2/vio_rob[7] to u_picker.pending_rob[8]$_DFFE_PP_/D
   slack hold/func/FF: 0.003654 ns (at least 0), u_apb_regs.copy_flush_count[25]$_DFFE_PP_/QN to u_apb_regs.copy_snoop_flush_count[2]$_DFFE_PP_/SI
   ir drop/VDD: 0.76743 % (at most 1.5), 5.37 mV at load_slew94664 (381.996, 14.85)
   ir drop/VSS: 0.552 % (at most 1.5), 3.86 mV at load_slew73371 (382.05, 181.98)
   electrical slew/func/SS: 0 pins over; worst u_pred/dsp_lqid[5] 0.06866 ns (at most 0.07)
   frozen ports: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen clock_tree: 0 changes
   frozen logic: 0 changes
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults


ldq_top_metal (release 1.3, --release run)
------------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.035671 ns (at least 0), d1_pc[237]$_DFF_P_/QN to u_pred/dsp_pc[237]
   slack hold/func/FF: 0.008531 ns (at least 0), lrb_in_lane2[47] to lrb_p1_lane2[47]$_DFF_P_/D
   ir drop/VDD: 0.77543 % (at most 1.5), 5.43 mV at load_slew94664 (381.996, 14.85)
   ir drop/VSS: 0.55457 % (at most 1.5), 3.88 mV at load_slew73371 (382.05, 181.98)
   electrical slew/func/SS: 0 pins over; worst load_slew76300/A 0.08723 ns (at most 0.09)
   frozen ports: 0 changes
   frozen netlist: 0 changes
   frozen clock_tree: 0 changes
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1.0 bench_min_fetch_group_rate=1.0 bench_max_fetch_group_rate=1.0 bench_mem_ops_per_cycle=6.0 bench_min_mem_ops_per_cycle=6.0 bench_max_mem_ops_per_cycle=6.0 rtl_simula
   SIGNOFF PASS ldq_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

Release 1.2 follows: the ``--release`` run of each configuration in a clean checkout of commit 5708050, after that checkout's ``make signoff`` had built every level from an empty build folder and recorded runs/signoff.csv (2026-12-25), on bank layout run 13, predictor run 25 and top run 52, their revisions and the metal-only fix.
Each block gives the main items, the failing checks with their items and the verdict as the sign-off command printed them.

ldq_bank (release 1.2, --release run)
-------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.058818 ns (at least 0), ld2_addr[9] to g_entry[22].u_entry.addr[9]$_DFF_P_/D
   slack hold/func/FF: 0.010669 ns (at least 0), g_entry[4].u_entry.ssid[5]$_DFF_P_/QN to g_entry[0].u_entry.ssid[5]$_DFF_P_/SI
   ir drop/VDD: 0.64329 % (at most 1.5), 4.5 mV at macro_clock_buffer_0 (165.996, 51.03)
   ir drop/VSS: 0.61214 % (at most 1.5), 4.29 mV at macro_clock_buffer_0 (165.996, 51.3)
   electrical slew/func/SS: 0 pins over; worst _53055_/A 0.07746 ns (at most 0.09)
   goals die_area_um2: 13773 (at most 14000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7229.7 wire_length_um=4.0388e+05 power_mw=22.375 period_ns=0.9009 setup_slack_ns=0.058818
   SIGNOFF PASS ldq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

ldq_bank_eco (release 1.2, --release run)
-----------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.055232 ns (at least 0), ld1_entry[3] to g_entry[39].u_entry.addr[3]$_DFF_P_/D
   slack hold/func/FF: 0.009708 ns (at least 0), u_age.g_row[0].g_pair[28].i_older$_SDFFE_PP0P_/QN to u_age.g_row[32].g_pair[36].i_older$_SDFFE_PP0P_/SI
   ir drop/VDD: 0.64329 % (at most 1.5), 4.5 mV at macro_clock_buffer_0 (165.996, 51.03)
   ir drop/VSS: 0.61214 % (at most 1.5), 4.29 mV at macro_clock_buffer_0 (165.996, 51.3)
   electrical slew/func/SS: 0 pins over; worst _58976_/A3 0.06617 ns (at most 0.07)
   frozen clock_tree: 0 changes
   goals die_area_um2: 13773 (at most 14000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7280.5 wire_length_um=4.0454e+05 power_mw=22.41 period_ns=0.9009 setup_slack_ns=0.055232 
   SIGNOFF PASS ldq_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

ldq_pred (release 1.2, --release run)
-------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.046441 ns (at least 0), d4_ssid[13]$_DFF_P_/QN to dsp_wait_rob[59]$_SDFF_PP0_/D
   slack hold/func/FF: 0.006381 ns (at least 0), dsp_lqid[45] to d2_lqid[45]$_DFF_P_/D
   ir drop/VDD: 0.33557 % (at most 1.5), 2.35 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst d2_pchash[150]$_DFF_P_/D 0.0837 ns (at most 0.09)
   goals die_area_um2: 18298 (at most 18300)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=8753.8 wire_length_um=6.041e+05 power_mw=48.94 period_ns=0.9009 setup_slack_ns=0.046441 h
   SIGNOFF PASS ldq_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

ldq_pred_eco (release 1.2, --release run)
-----------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.018028 ns (at least 0), d3_pchash[22]$_DFF_P_/QN to d4_bypass_rob[31]$_DFF_P_/D
   slack hold/func/FF: 0.00082 ns (at least 0), dsp_lqid[52] to d2_lqid[52]$_DFF_P_/D
   ir drop/VDD: 0.33886 % (at most 1.5), 2.37 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst rebuffer6117/A 0.06642 ns (at most 0.07)
   frozen clock_tree: 0 changes
   goals die_area_um2: 18298 (at most 18300)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=8776.4 wire_length_um=6.0621e+05 power_mw=49.013 period_ns=0.9009 setup_slack_ns=0.018028
   SIGNOFF PASS ldq_pred_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

ldq_pred_metal (release 1.2, --release run)
-------------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.046404 ns (at least 0), d4_ssid[13]$_DFF_P_/QN to dsp_wait_rob[59]$_SDFF_PP0_/D
   slack hold/func/FF: 0.006322 ns (at least 0), dsp_lqid[45] to d2_lqid[45]$_DFF_P_/D
   ir drop/VDD: 0.33557 % (at most 1.5), 2.35 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst d2_pchash[150]$_DFF_P_/D 0.0837 ns (at most 0.09)
   frozen base_layers: 0 changes
   frozen clock_tree: 0 changes
   goals die_area_um2: 18298 (at most 18300)
   goals nets_rerouted/min: 15 (at least 15)
   goals nets_rerouted/max: 15 (at most 15)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=42638 die_area_um2=18298 core_area_um2=17692 cell_area_um2=8753.8 wire_length_um=6.0418e+05 power_mw=48.941 period_ns=0.9009 setup_slack_ns=0.046404
   SIGNOFF PASS ldq_pred_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

ldq_top (release 1.2, --release run)
------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.024942 ns (at least 0), u_bank0/vio_rob[6] to u_picker.fl_valid$_DFF_P_/D
   slack hold/func/FF: 0.007997 ns (at least 0), s1_sta_rob[6]$_DFF_P_/QN to s1_sta_pchash[21]$_DFF_P_/SI
   ir drop/VDD: 0.67643 % (at most 1.5), 4.73 mV at load_slew94984 (381.996, 14.85)
   ir drop/VSS: 0.53257 % (at most 1.5), 3.73 mV at clkbuf_9_14_0_clk (382.536, 77.22)
   electrical slew/func/SS: 0 pins over; worst u_pred/dsp_rob[2] 0.08726 ns (at most 0.08948)
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4262.7 wire_length_um=6.1414e+05 power_mw=171.09 period_ns=0.9009 setup_slack_ns=0.024942
   SIGNOFF PASS ldq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

ldq_top_eco (release 1.2, --release run)
----------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.024945 ns (at least 0), u_bank0/vio_rob[6] to u_picker.fl_valid$_DFF_P_/D
   slack hold/func/FF: 0.003001 ns (at least 0), s1_sta_rob[6]$_DFF_P_/QN to s1_sta_pchash[21]$_DFF_P_/SI
   ir drop/VDD: 0.55957 % (at most 1.5), 3.92 mV at load_slew91295 (381.996, 183.33)
   ir drop/VSS: 0.53243 % (at most 1.5), 3.73 mV at clkbuf_9_14_0_clk (382.536, 77.22)
   electrical slew/func/SS: 0 pins over; worst load_slew74960/A 0.06852 ns (at most 0.07)
   frozen clock_tree: 0 changes
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4295.5 wire_length_um=6.1444e+05 power_mw=171.4 period_ns=0.9009 setup_slack_ns=0.024945 
   SIGNOFF PASS ldq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

ldq_top_metal (release 1.2, --release run)
------------------------------------------

.. code-block:: text

   slack setup/func/SS: 0.024942 ns (at least 0), u_bank0/vio_rob[6] to u_picker.fl_valid$_DFF_P_/D
   slack hold/func/FF: 0.007997 ns (at least 0), s1_sta_rob[6]$_DFF_P_/QN to s1_sta_pchash[21]$_DFF_P_/SI
   ir drop/VDD: 0.67643 % (at most 1.5), 4.73 mV at load_slew94984 (381.996, 14.85)
   ir drop/VSS: 0.53257 % (at most 1.5), 3.73 mV at clkbuf_9_14_0_clk (382.536, 77.22)
   electrical slew/func/SS: 0 pins over; worst u_pred/dsp_rob[2] 0.08726 ns (at most 0.08948)
   frozen clock_tree: 0 changes
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4262.7 wire_length_um=6.1414e+05 power_mw=171.09 period_ns=0.9009 setup_slack_ns=0.024942
   SIGNOFF PASS ldq_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults


Release 1.2, first runs
=======================

Release 1.2's first runs: one whole ``signoff run`` of each configuration with ``--record`` in the project's working checkout (2026-12-25), on bank layout run 13, predictor run 19 and top run 49, their revisions and the metal-only fix; the predictor revision and the top revision failed here, and the release's own runs above replace these.


ldq_bank (release 1.2)
----------------------

.. code-block:: text

   slack setup/func/SS: 0.058818 ns (at least 0), ld2_addr[9] to g_entry[22].u_entry.addr[9]$_DFF_P_/D
   slack hold/func/FF: 0.010669 ns (at least 0), g_entry[4].u_entry.ssid[5]$_DFF_P_/QN to g_entry[0].u_entry.ssid[5]$_DFF_P_/SI
   ir drop/VDD: 0.64329 % (at most 1.5), 4.5 mV at macro_clock_buffer_0 (165.996, 51.03)
   ir drop/VSS: 0.61214 % (at most 1.5), 4.29 mV at macro_clock_buffer_0 (165.996, 51.3)
   electrical slew/func/SS: 0 pins over; worst _53055_/A 0.07746 ns (at most 0.09)
   goals die_area_um2: 13773 (at most 14000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7229.7 wire_length_um=4.0388e+05 power_mw=22.375 period_ns=0.9009 setup_slack_ns=0.058818
   SIGNOFF PASS ldq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


ldq_bank_eco (release 1.2)
--------------------------

.. code-block:: text

   slack setup/func/SS: 0.055232 ns (at least 0), ld1_entry[3] to g_entry[39].u_entry.addr[3]$_DFF_P_/D
   slack hold/func/FF: 0.009708 ns (at least 0), u_age.g_row[0].g_pair[28].i_older$_SDFFE_PP0P_/QN to u_age.g_row[32].g_pair[36].i_older$_SDFFE_PP0P_/SI
   ir drop/VDD: 0.64329 % (at most 1.5), 4.5 mV at macro_clock_buffer_0 (165.996, 51.03)
   ir drop/VSS: 0.61214 % (at most 1.5), 4.29 mV at macro_clock_buffer_0 (165.996, 51.3)
   electrical slew/func/SS: 0 pins over; worst _58976_/A3 0.06617 ns (at most 0.07)
   frozen clock_tree: 0 changes
   goals die_area_um2: 13773 (at most 14000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7280.5 wire_length_um=4.0454e+05 power_mw=22.41 period_ns=0.9009 setup_slack_ns=0.055232 
   SIGNOFF PASS ldq_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record


ldq_pred (release 1.2)
----------------------

.. code-block:: text

   slack setup/func/SS: 0.046441 ns (at least 0), d4_ssid[13]$_DFF_P_/QN to dsp_wait_rob[59]$_SDFF_PP0_/D
   slack hold/func/FF: 0.006368 ns (at least 0), dsp_lqid[45] to d2_lqid[45]$_DFF_P_/D
   ir drop/VDD: 0.33557 % (at most 1.5), 2.35 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst d2_pchash[150]$_DFF_P_/D 0.0837 ns (at most 0.09)
   goals die_area_um2: 18298 (at most 18300)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=8753.5 wire_length_um=6.0409e+05 power_mw=48.932 period_ns=0.9009 setup_slack_ns=0.046441
   SIGNOFF PASS ldq_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


ldq_pred_eco (release 1.2)
--------------------------

.. code-block:: text

   slack setup/func/SS: 0.017591 ns (at least 0), d3_pchash[22]$_DFF_P_/QN to d4_bypass_rob[31]$_DFF_P_/D
   slack hold/func/FF: 0.000818 ns (at least 0), dsp_lqid[52] to d2_lqid[52]$_DFF_P_/D
   ir drop/VDD: 0.33914 % (at most 1.5), 2.37 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 3 pins over; worst macro_clock_buffer_7/A 0.07735 ns (at most 0.07), load_slew89373/A 0.07544 ns (at most 0.07)
   frozen clock_tree: 0 changes
   goals die_area_um2: 18298 (at most 18300)
   FAIL  electrical   11 of 13 items passed, 770 s
           fail slew/func/SS: 3 pins over; worst macro_clock_buffer_7/A 0.07735 ns (at most 0.07), load_slew89373/A 0.07544 ns (at most 0.07)
           fail slew/shift/SS: 3 pins over; worst macro_clock_buffer_7/A 0.07735 ns (at most 0.07), load_slew89373/A 0.07544 ns (at most 0.07)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=8775.7 wire_length_um=6.0621e+05 power_mw=49.003 period_ns=0.9009 setup_slack_ns=0.017591
   SIGNOFF FAIL ldq_pred_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record


ldq_pred_metal (release 1.2)
----------------------------

.. code-block:: text

   slack setup/func/SS: 0.045484 ns (at least 0), sq_rob[0] to u_lfst.entry_valid[78]$_SDFF_PP0_/D
   slack hold/func/FF: 0.006385 ns (at least 0), dsp_lqid[45] to d2_lqid[45]$_DFF_P_/D
   ir drop/VDD: 0.33557 % (at most 1.5), 2.35 mV at clkbuf_0__05184_ (25.11, 168.75)
   ir drop/VSS: 0.28971 % (at most 1.5), 2.03 mV at u_ssit5.u_macro (72.008, 27.768)
   electrical slew/func/SS: 0 pins over; worst d2_pchash[150]$_DFF_P_/D 0.0837 ns (at most 0.09)
   frozen base_layers: 0 changes
   frozen clock_tree: 0 changes
   goals die_area_um2: 18298 (at most 18300)
   goals nets_rerouted/min: 15 (at least 15)
   goals nets_rerouted/max: 15 (at most 15)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=42638 die_area_um2=18298 core_area_um2=17692 cell_area_um2=8753.5 wire_length_um=6.0417e+05 power_mw=48.932 period_ns=0.9009 setup_slack_ns=0.045484
   SIGNOFF PASS ldq_pred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record


ldq_top (release 1.2)
---------------------

.. code-block:: text

   slack setup/func/SS: 0.014433 ns (at least 0), u_pred/dsp_wait_rob[13] to dsp_wait_rob[13]$_DFF_P_/D
   slack hold/func/FF: 0.008077 ns (at least 0), lrb_p1_lane2[119]$_DFF_P_/QN to lrb_p1_lane2[93]$_DFF_P_/SI
   ir drop/VDD: 0.57229 % (at most 1.5), 4.01 mV at load_slew70952 (382.104, 14.85)
   ir drop/VSS: 0.463 % (at most 1.5), 3.24 mV at clkbuf_3_4_0_clk (193.536, 104.22)
   electrical slew/func/SS: 0 pins over; worst load_slew94729/A 0.0889 ns (at most 0.09)
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4240.1 wire_length_um=6.0269e+05 power_mw=170.27 period_ns=0.9009 setup_slack_ns=0.014433
   SIGNOFF PASS ldq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ldq_top_eco (release 1.2)
-------------------------

.. code-block:: text

   slack setup/func/SS: 0.011313 ns (at least 0), u_pred/dsp_wait_rob[13] to dsp_wait_rob[13]$_DFF_P_/D
   slack hold/func/FF: 0.003052 ns (at least 0), lrb_in_lane1[90] to lrb_p1_lane1[90]$_DFF_P_/D
   ir drop/VDD: 0.52871 % (at most 1.5), 3.7 mV at clkbuf_leaf_139_clk (96.336, 9.45)
   ir drop/VSS: 0.46314 % (at most 1.5), 3.24 mV at clkbuf_3_4_0_clk (193.536, 104.22)
   electrical slew/func/SS: 1 pins over; worst load_slew75192/A 0.07006 ns (at most 0.07)
   frozen clock_tree: 0 changes
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   FAIL  electrical   11 of 13 items passed, 468 s
           fail slew/func/SS: 1 pins over; worst load_slew75192/A 0.07006 ns (at most 0.07)
           fail slew/shift/SS: 1 pins over; worst load_slew75192/A 0.07006 ns (at most 0.07)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4267.5 wire_length_um=6.0324e+05 power_mw=121.57 period_ns=0.9009 setup_slack_ns=0.011313
   SIGNOFF FAIL ldq_top_eco (not signed off): 28 passed; failed: electrical; open: levels; not applicable: antenna, rebuilt, faults, record

ldq_top_metal (release 1.2)
---------------------------

.. code-block:: text

   slack setup/func/SS: 0.014419 ns (at least 0), u_pred/dsp_wait_rob[13] to dsp_wait_rob[13]$_DFF_P_/D
   slack hold/func/FF: 0.008077 ns (at least 0), lrb_p1_lane2[119]$_DFF_P_/QN to lrb_p1_lane2[93]$_DFF_P_/SI
   ir drop/VDD: 0.57229 % (at most 1.5), 4.01 mV at load_slew70952 (382.104, 14.85)
   ir drop/VSS: 0.463 % (at most 1.5), 3.24 mV at clkbuf_3_4_0_clk (193.536, 104.22)
   electrical slew/func/SS: 0 pins over; worst load_slew94729/A 0.0889 ns (at most 0.09)
   frozen clock_tree: 0 changes
   goals bench_fetch_group_rate: 1 (at least 1)
   goals bench_mem_ops_per_cycle: 6 (at least 6)
   goals die_area_um2: 97654 (at most 98000)
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4240.1 wire_length_um=6.0269e+05 power_mw=170.27 period_ns=0.9009 setup_slack_ns=0.014419
   SIGNOFF PASS ldq_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.1 follows: one ``make signoff THREADS=12`` in a clean checkout of commit 7e86e04 (2026-12-25), whose layouts are bank layout run 11, predictor run 16 and top run 46 and whose revisions are their ECOs.
Each block gives the figures and the verdict as the sign-off command printed them; no check failed, and the figures are in runs/signoff.csv.
The drop and transition items of the top, which release 1.0 left open, follow from the runs' reports.

ldq_bank (release 1.1)
----------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7220.5 wire_length_um=4.0651e+05 power_mw=22.135 period_ns=0.9009 setup_slack_ns=0.055257 hold_slack_ns=0.010436 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ldq_bank_eco (release 1.1)
--------------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7272.4 wire_length_um=4.0713e+05 power_mw=22.162 period_ns=0.9009 setup_slack_ns=0.055179 hold_slack_ns=0.009418 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

ldq_pred (release 1.1)
----------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=9120.5 wire_length_um=6.044e+05 power_mw=49.403 period_ns=0.9009 setup_slack_ns=0.011766 hold_slack_ns=0.008381 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_pred: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ldq_pred_eco (release 1.1)
--------------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=9143.3 wire_length_um=6.0522e+05 power_mw=49.432 period_ns=0.9009 setup_slack_ns=0.010108 hold_slack_ns=0.004403 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_pred_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

ldq_top (release 1.1)
---------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4173.8 wire_length_um=5.9797e+05 power_mw=170.19 period_ns=0.9009 setup_slack_ns=0.026777 hold_slack_ns=0.006161 timed_endpoints=23822 exceptions=15 excepted_endpoints=958 max_delays_ns=0.9009
   SIGNOFF PASS ldq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

ldq_top_eco (release 1.1)
-------------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4196.9 wire_length_um=5.9815e+05 power_mw=170.4 period_ns=0.9009 setup_slack_ns=0.03152 hold_slack_ns=0.001206 timed_endpoints=23822 exceptions=15 excepted_endpoints=958 max_delays_ns=0.9009
   SIGNOFF PASS ldq_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

--release runs (release 1.1)
----------------------------

.. code-block:: text

   SIGNOFF PASS ldq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ldq_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Top drop and transitions (release 1.1)
--------------------------------------

.. code-block:: text

   ldq_top drop/VDD: pass, 0.56757 % (at most 1.5), 3.97 mV at load_slew92644 (382.023, 14.31)
   ldq_top drop/VSS: pass, 0.58243 % (at most 1.5), 4.08 mV at clkbuf_leaf_86_clk (382.428, 14.58)
   ldq_top electrical: pass, 13 items
   ldq_top_eco drop/VDD: pass, 0.56771 % (at most 1.5), 3.97 mV at load_slew92644 (382.023, 14.31)
   ldq_top_eco drop/VSS: pass, 0.58257 % (at most 1.5), 4.08 mV at clkbuf_leaf_86_clk (382.428, 14.58)
   ldq_top_eco electrical: pass, 13 items

The release 1.0 part holds the lines of its release run: one ``make signoff THREADS=12`` in a clean checkout of commit bc3ecdf (2026-12-24), whose layouts are bank layout run 8, predictor run 15 and top run 43 and whose revisions are their ECOs.
Each block gives the checks that did not pass, with their failing items cut at 200 characters, the figures and the verdict, as the sign-off command printed them; the figures are in runs/signoff.csv.
The open items of ldq_top_eco quote the pending rows as they stood at commit bc3ecdf, which still described the revision of an earlier base; the rows were reworded after the run with its figures, and the --release runs, made after that, quote the new wording.
Below them are the earlier runs.

ldq_bank (release run)
----------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7232 wire_length_um=4.0716e+05 power_mw=22.159 period_ns=0.9009 setup_slack_ns=0.057442 hold_slack_ns=0.010631 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ldq_pred (release run)
----------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=9120.5 wire_length_um=6.044e+05 power_mw=49.403 period_ns=0.9009 setup_slack_ns=0.011766 hold_slack_ns=0.008381 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_pred: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ldq_top (release run)
---------------------

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 520 s
   fail drop/VDD: 2.8166 % (at most 1.5), 19.7 mV at u_pred (444.053, 92.094) [open: tool: sign-off takes a hardened partition's whole current at the centers of its supply pin shapes, one row across u...
   fail drop/VSS: 2.8816 % (at most 1.5), 20.2 mV at u_pred (443.897, 92.094) [open: tool: sign-off takes a hardened partition's whole current at the centers of its supply pin shapes, one row across u...
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4277.2 wire_length_um=6.0809e+05 power_mw=170.47 period_ns=0.9009 setup_slack_ns=0.028933 hold_slack_ns=0.007878 timed_endpoints=23822 exceptions=15 excepted_endpoints=958 max_delays_ns=0.9009
   SIGNOFF OPEN ldq_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

ldq_bank_eco (release run)
--------------------------

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 178 s
   fail slew/func/SS: 2 pins over; worst clkbuf_2_0__f_clk/A 0.07107 ns (at most 0.07), clkbuf_leaf_9__06609_/A 0.07057 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit on...
   fail slew/shift/SS: 2 pins over; worst clkbuf_2_0__f_clk/A 0.07107 ns (at most 0.07), clkbuf_leaf_9__06609_/A 0.07057 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit o...
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7283.1 wire_length_um=4.0783e+05 power_mw=22.195 period_ns=0.9009 setup_slack_ns=0.057436 hold_slack_ns=0.009637 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF OPEN ldq_bank_eco (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

ldq_pred_eco (release run)
--------------------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=9143.3 wire_length_um=6.0522e+05 power_mw=49.432 period_ns=0.9009 setup_slack_ns=0.010108 hold_slack_ns=0.004403 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_pred_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

ldq_top_eco (release run)
-------------------------

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 82 s
   fail slew/func/SS: 3 pins over; worst clkbuf_leaf_114_clk/A 0.07802 ns (at most 0.07), clkbuf_leaf_115_clk/A 0.07689 ns (at most 0.07) [open: the revision of the top leaves pins over the 70 ps data...
   fail slew/func/TT: 1 pins over; worst clkbuf_leaf_114_clk/A 0.07021 ns (at most 0.07) [open: the revision of the top leaves pins over the 70 ps data-net transition (1,208 in the flow's report of th...
   fail slew/shift/SS: 3 pins over; worst clkbuf_leaf_114_clk/A 0.07802 ns (at most 0.07), clkbuf_leaf_115_clk/A 0.07689 ns (at most 0.07) [open: the revision of the top leaves pins over the 70 ps dat...
   fail slew/shift/TT: 1 pins over; worst clkbuf_leaf_114_clk/A 0.07021 ns (at most 0.07) [open: the revision of the top leaves pins over the 70 ps data-net transition (1,208 in the flow's report of t...
   OPEN  ir           0 of 2 items passed, 535 s
   fail drop/VDD: 2.8183 % (at most 1.5), 19.7 mV at u_pred (444.053, 92.094) [open: the revision keeps the base grid, so the drop at u_pred is expected as in the base revision (3.64% on VSS against 1...
   fail drop/VSS: 2.8831 % (at most 1.5), 20.2 mV at u_pred (443.897, 92.094) [open: the revision keeps the base grid, so the drop at u_pred is expected as in the base revision (3.64% on VSS against 1...
   OPEN  levels       1 of 2 items passed, 0 s
   fail ldq_bank: build/signoff/ldq_bank_eco/report.json says OPEN [open: listed at the block's level]
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4303.6 wire_length_um=6.0817e+05 power_mw=170.73 period_ns=0.9009 setup_slack_ns=0.028137 hold_slack_ns=0.002879 timed_endpoints=23822 exceptions=15 excepted_endpoints=958 max_delays_ns=0.9009
   SIGNOFF OPEN ldq_top_eco (not signed off): 26 passed; open: ir, electrical, levels; not applicable: lock, antenna, rebuilt, faults, record

--release runs
---------------

Each configuration was run with ``--release`` after the release run, one at a time in the same checkout at commit 85d60fa (``-j 14``, own ``--out``); the lines with ``===`` give each run's start time, and the failing items are cut at 200 characters.

.. code-block:: text

   === ldq_bank 18:42:55
   SIGNOFF PASS ldq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ldq_pred 18:52:22
   SIGNOFF PASS ldq_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ldq_pred_eco 19:09:16
   SIGNOFF PASS ldq_pred_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   === ldq_top 19:26:57
   FAIL  ir           0 of 2 items passed, 462 s
   fail drop/VDD: 2.8166 % (at most 1.5), 19.7 mV at u_pred (444.053, 92.094) [open: tool: sign-off takes a hardened partition's whole current at the centers of its supply pin shapes, one row across u...
   fail drop/VSS: 2.8816 % (at most 1.5), 20.2 mV at u_pred (443.897, 92.094) [open: tool: sign-off takes a hardened partition's whole current at the centers of its supply pin shapes, one row across u...
   SIGNOFF FAIL ldq_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   === ldq_bank_eco 19:43:38
   FAIL  electrical   11 of 13 items passed, 168 s
   fail slew/func/SS: 2 pins over; worst clkbuf_2_0__f_clk/A 0.07107 ns (at most 0.07), clkbuf_leaf_9__06609_/A 0.07057 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit on...
   fail slew/shift/SS: 2 pins over; worst clkbuf_2_0__f_clk/A 0.07107 ns (at most 0.07), clkbuf_leaf_9__06609_/A 0.07057 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit o...
   SIGNOFF FAIL ldq_bank_eco (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults
   === ldq_top_eco 19:54:59
   FAIL  electrical   9 of 13 items passed, 84 s
   fail slew/func/SS: 3 pins over; worst clkbuf_leaf_114_clk/A 0.07802 ns (at most 0.07), clkbuf_leaf_115_clk/A 0.07689 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit on...
   fail slew/func/TT: 1 pins over; worst clkbuf_leaf_114_clk/A 0.07021 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit on the data paths alone (set_max_transition -data_p...
   fail slew/shift/SS: 3 pins over; worst clkbuf_leaf_114_clk/A 0.07802 ns (at most 0.07), clkbuf_leaf_115_clk/A 0.07689 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit o...
   fail slew/shift/TT: 1 pins over; worst clkbuf_leaf_114_clk/A 0.07021 ns (at most 0.07) [open: tool: the revision's constraints set the 70 ps limit on the data paths alone (set_max_transition -data_...
   FAIL  ir           0 of 2 items passed, 545 s
   fail drop/VDD: 2.8183 % (at most 1.5), 19.7 mV at u_pred (444.053, 92.094) [open: tool: as in ldq_top:ir, sign-off takes the predictor revision's whole current at the centers of its supply pin shap...
   fail drop/VSS: 2.8831 % (at most 1.5), 20.2 mV at u_pred (443.897, 92.094) [open: tool: as in ldq_top:ir, sign-off takes the predictor revision's whole current at the centers of its supply pin shap...
   FAIL  levels       1 of 2 items passed, 0 s
   fail ldq_bank: /var/cache/furud-ldq/rel2/build/release/ldq_bank_eco/report.json says FAIL
   SIGNOFF FAIL ldq_top_eco (not signed off): 27 passed; failed: ir, electrical, levels; not applicable: lock, antenna, rebuilt, faults
   === end 20:12:58

Earlier runs
============

ldq_bank (run 8)
----------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13773 core_area_um2=13227 cell_area_um2=7232 wire_length_um=4.0716e+05 power_mw=22.159 period_ns=0.9009 setup_slack_ns=0.057442 hold_slack_ns=0.010631 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ldq_pred (run 15)
-----------------

.. code-block:: text

   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18298 core_area_um2=17692 cell_area_um2=9120.5 wire_length_um=6.044e+05 power_mw=49.403 period_ns=0.9009 setup_slack_ns=0.011766 hold_slack_ns=0.008381 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ldq_top (run 37)
----------------

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 513 s
           fail drop/VDD: 2.8166 % (at most 1.5), 19.7 mV at u_pred (444.053, 92.094) [open: tool: sign-off takes a hardened partition's whole current at the centers of its supply pin shapes, one row across u_pred, so the p
           fail drop/VSS: 2.8816 % (at most 1.5), 20.2 mV at u_pred (443.897, 92.094) [open: tool: sign-off takes a hardened partition's whole current at the centers of its supply pin shapes, one row across u_pred, so the p
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=97654 core_area_um2=96164 cell_area_um2=4391.1 wire_length_um=6.1768e+05 power_mw=171.04 period_ns=0.9009 setup_slack_ns=0.009655 hold_slack_ns=0.008054 timed_endpoints=23822 exceptions=15 excepted_endpoints=9
   SIGNOFF OPEN ldq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

ldq_bank, run 5
---------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 184 s
   PASS  electrical   13 of 13 items passed, 203 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 534 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 691 s
   PASS  ir           2 of 2 items passed, 727 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13983 core_area_um2
   =13437 cell_area_um2=7236.3 wire_length_um=4.2021e+05 power_mw=22.552 period_ns=0.9009 setup_slack_ns=0.054442
    hold_slack_ns=0.004365 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ldq_pred, run 7
---------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 228 s
   PASS  electrical   13 of 13 items passed, 248 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 467 s
   PASS  drc          3 of 3 items passed, 850 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 935 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18730 core_area_um2
   =18101 cell_area_um2=8892.2 wire_length_um=6.4306e+05 power_mw=49.015 period_ns=0.9009 setup_slack_ns=0.007519
    hold_slack_ns=0.008572 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_pred: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ldq_top, run 23
---------------

The run took the ir row into signoff/pending only after its check had failed, so the verdict is FAIL.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 84 s
           fail slew/func/SS: 199 pins over; worst input86212/A 0.3743 ns (at most 0.09), scan_in[11] 0.18 ns (at most 0.09) [open]
           fail slew/func/TT: 38 pins over; worst input86212/A 0.3386 ns (at most 0.09), load_slew89427/A 0.1233 ns (at most 0.09) [open]
           fail slew/func/FF: 26 pins over; worst input86212/A 0.3217 ns (at most 0.09), load_slew89427/A 0.1201 ns (at most 0.09) [open]
   PASS  slack        36 of 36 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  gatesim      24 of 24 items passed, 326 s
   PASS  clocks       16 of 16 items passed, 448 s
   FAIL  ir           0 of 2 items passed, 558 s
           fail drop/VDD: 3.2521 % (at most 1.5), 22.8 mV at u_pred (459.574, 101.004)
           fail drop/VSS: 3.6416 % (at most 1.5), 25.5 mV at u_pred (459.456, 101.004)
   PASS  lvs          7 of 7 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=1.0197e+05 core_are
   a_um2=81502 cell_area_um2=4236.6 wire_length_um=7.112e+05 power_mw=169.5 period_ns=0.9009 setup_slack_ns=0.003
   659 hold_slack_ns=0.005976 timed_endpoints=23822 exceptions=15 excepted_endpoints=958 max_delays_ns=0.9009
   SIGNOFF FAIL ldq_top (not signed off): 27 passed; failed: ir; open: electrical; not applicable: frozen, antenn
   a, rebuilt, faults, record

ldq_bank revision
-----------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  electrical   13 of 13 items passed, 546 s
   PASS  slack        36 of 36 items passed, 548 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1277 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=13983 core_area_um2
   =13437 cell_area_um2=7286.9 wire_length_um=4.2082e+05 power_mw=22.589 period_ns=0.9009 setup_slack_ns=0.054436
    hold_slack_ns=0.005313 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_bank_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

ldq_pred revision
-----------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  slack        36 of 36 items passed, 514 s
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  drc          3 of 3 items passed, 1527 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18730 core_area_um2
   =18101 cell_area_um2=8909.1 wire_length_um=6.4334e+05 power_mw=49.032 period_ns=0.9009 setup_slack_ns=0.007516
    hold_slack_ns=0.006946 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_pred_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

ldq_top revision
----------------

The transition row was added to signoff/pending after the check had run.
The IR check read no power for u_pred, because the predictor revision's own run had not ended, and the level check did not find that run either.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 309 s
   FAIL  electrical   7 of 13 items passed, 477 s
           fail slew/func/SS: 1146 pins over; worst input86212/A 0.3738 ns (at most 0.07), scan_in[11] 0.1795 ns (at most 0.07)
           fail slew/func/TT: 102 pins over; worst input86212/A 0.3381 ns (at most 0.07), load_slew113720/A 0.1117 ns (at most 0.07)
           fail slew/func/FF: 39 pins over; worst input86212/A 0.3213 ns (at most 0.07), load_slew113720/A 0.1013 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 478 s
   PASS  lvs          7 of 7 items passed, 687 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  drc          3 of 3 items passed, 2574 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail ldq_pred: no run of its own has judged this GDS; see 'signoff help levels'
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082 die_area_um2=1.0197e+05 core_are
   a_um2=81502 cell_area_um2=4292.3 wire_length_um=7.1366e+05 power_mw=120.69 period_ns=0.9009 setup_slack_ns=0.0
   02906 hold_slack_ns=0.003542 timed_endpoints=23822 exceptions=15 excepted_endpoints=958 max_delays_ns=0.9009
   SIGNOFF FAIL ldq_top_eco (not signed off): 28 passed; failed: electrical, levels; not applicable: antenna, reb
   uilt, faults, record
