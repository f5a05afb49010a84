{
  "top": "iotlb_top",
  "files": ["build/synth/eco/iotlb_top/rtl/common/iotlb_pkg.sv", "build/synth/eco/iotlb_top/rtl/common/iotlb_[!p]*.sv", "build/synth/eco/iotlb_top/rtl/slice/*.sv", "build/synth/eco/iotlb_top/rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "iotlb_tb", "files": ["tb/*.sv"], "inc": ["tb"], "data": [], "seconds": 40,
            "plusargs": ["+test=workload +revision=eco", "+test=misses +revision=eco", "+test=faults +revision=eco", "+test=invalidate +revision=eco", "+test=credits +revision=eco", "+test=replay +revision=eco", "+test=resets +revision=eco", "+test=resets +phase=1 +revision=eco", "+test=crossing +revision=eco", "+test=registers +revision=eco", "+test=random +seed=1 +revision=eco", "+test=cases +revision=eco"]},
  "spec": "doc/specification.rst",
  "model": "tb/iotlb_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "iotlb_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/iotlb_top.sdc"]},
  "goal": {"figure": "bench_hit_rate_per_100", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
