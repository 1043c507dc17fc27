{
 "figures": {
  "setup_slack_func_slow_1p08V_125C_ns": 0.132359,
  "hold_slack_func_slow_1p08V_125C_ns": 0.34036,
  "setup_slack_func_fast_1p32V_m40C_ns": 4.404218,
  "hold_slack_func_fast_1p32V_m40C_ns": 0.096142
 }
}
