{
 "top": "bergelmir_dms",
 "files": [
  "rtl/bdms_pkg.sv",
  "rtl/bdms_box_output.sv",
  "rtl/bdms_chroma.sv",
  "rtl/bdms_chroma_bilinear.sv",
  "rtl/bdms_chroma_box.sv",
  "rtl/bdms_chroma_filter.sv",
  "rtl/bdms_chroma_mirror.sv",
  "rtl/bdms_chroma_prep.sv",
  "rtl/bdms_coefficient.sv",
  "rtl/bdms_config.sv",
  "rtl/bdms_flow.sv",
  "rtl/bdms_gf_align.sv",
  "rtl/bdms_gf_divide.sv",
  "rtl/bdms_gf_mirror.sv",
  "rtl/bdms_gf_position.sv",
  "rtl/bdms_green.sv",
  "rtl/bdms_guided_filter.sv",
  "rtl/bdms_input.sv",
  "rtl/bdms_output.sv",
  "rtl/bdms_raw.sv",
  "rtl/bdms_reciprocal.sv",
  "rtl/bdms_reset_sync.sv",
  "rtl/bdms_sram_256x32.sv",
  "rtl/bdms_sram_256x64.sv",
  "rtl/bdms_tentative.sv",
  "rtl/bergelmir_dms.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "bdms_tb",
  "files": [
   "tb/bdms_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=sequence",
   "+test=extremes",
   "+test=images",
   "+test=config",
   "+test=reset +seed=1",
   "+test=reset +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/bdms_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}