{
  "top": "toggle",
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "bench": {"top": "toggle_tb", "files": ["toggle_tb.sv"], "inc": [], "seconds": 1,
            "timescale": "1ns/1ps", "plusargs": ["+test=toggle"]}
}
