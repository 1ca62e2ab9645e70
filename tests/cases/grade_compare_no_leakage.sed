/^  "leakage_power_mw": /d
