include = "signoff/memmingen_et.limits.toml"   # every limit of release 1.0

# GOALS OF ECO 1
[[goal]]
figure = "power_mw"                # workload power, capture SRAM clocks gated while idle (release 1.0: 50.3 mW)
max = 31.0
