{
  "top": "iotlb_slice",
  "files": ["build/synth/eco/iotlb_slice/rtl/common/iotlb_pkg.sv", "build/synth/eco/iotlb_slice/rtl/common/iotlb_[!p]*.sv", "build/synth/eco/iotlb_slice/rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "iotlb_tb", "files": ["build/synth/eco/iotlb_top/rtl/top/*.sv", "tb/*.sv"], "inc": ["tb"], "data": [], "seconds": 40,
            "instance": "dut.u_slice0",
            "plusargs": ["+test=workload +revision=eco", "+test=misses +revision=eco", "+test=faults +revision=eco", "+test=invalidate +revision=eco", "+test=credits +revision=eco", "+test=replay +revision=eco", "+test=resets +revision=eco", "+test=resets +phase=1 +revision=eco", "+test=crossing +revision=eco", "+test=registers +revision=eco", "+test=random +seed=1 +revision=eco", "+test=cases +revision=eco"]},
  "spec": "doc/specification.rst",
  "model": "tb/iotlb_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/iotlb_slice.sdc"]},
  "goal": {"figure": "bench_hit_rate_per_100", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
