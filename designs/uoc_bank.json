{
 "top": "uoc_bank",
 "files": [
  "rtl/uoc_pkg.sv",
  "rtl/uoc_bank.sv",
  "rtl/uoc_bank_backptr.sv",
  "rtl/uoc_bank_data.sv",
  "rtl/uoc_bank_fill.sv",
  "rtl/uoc_bank_state.sv",
  "rtl/uoc_bank_tag.sv",
  "rtl/uoc_icg.sv",
  "rtl/uoc_sram_256x128.sv",
  "rtl/uoc_sram_64x256.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "uoc_tb",
  "files": [
   "rtl/uoc_apb_bridge.sv",
   "rtl/uoc_apb_regs.sv",
   "rtl/uoc_core_reset.sv",
   "rtl/uoc_counters.sv",
   "rtl/uoc_lc_builder.sv",
   "rtl/uoc_lc_commit.sv",
   "rtl/uoc_lc_page_table.sv",
   "rtl/uoc_lc_queue.sv",
   "rtl/uoc_lc_sequencer.sv",
   "rtl/uoc_line_ctl.sv",
   "rtl/uoc_return.sv",
   "rtl/uoc_return_pair.sv",
   "rtl/uoc_rf_64x64.sv",
   "rtl/uoc_sram_64x28.sv",
   "rtl/uoc_steer.sv",
   "rtl/uoc_sync.sv",
   "rtl/uoc_top.sv",
   "model/uoc_model_pkg.sv",
   "tb/uoc_stim_pkg.sv",
   "tb/uoc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=build,build_gap,three_branches,expand_runs",
   "+test=snoop_back_to_back,stale_group",
   "+test=remap_2mb,fill_drop,fill_pair",
   "+test=shared_set_evict,page_cross,fill_gaps",
   "+test=flush_sweep,fill_rows,flush_wait",
   "+test=fill_collide,same_line,kept_line,busy_miss",
   "+test=repeat_miss,hot_rebuild",
   "+test=reset_core,fill_line,fill_paths,reset_read",
   "+test=reset_apb,replacement,fill_sweep",
   "+test=registers,split_rest,instruction_edge,region_edge",
   "+test=random"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/uoc_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/uoc_bank.sdc"
  ]
 },
 "goal": {
  "figure": "bench_uops_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
