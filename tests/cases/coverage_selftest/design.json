{
  "top": "clb_sync",
  "files": ["rtl/clb_sync.sv"],
  "clocks": [{"port": "clk", "period_ns": 1.176}],
  "bench": {"top": "case_tb", "files": [], "plusargs": ["+test=sync +seed=1"]}
}
