# written by scripts/power_sources.py from build/flow/final.def; run it again after the grid changes

[power]
sources.VDD = [
    ["M9", 19.980, 15.180],
    ["M9", 63.180, 15.180],
    ["M9", 117.180, 15.180],
    ["M9", 171.180, 15.180],
    ["M9", 214.380, 15.180],
    ["M9", 268.380, 15.180],
    ["M9", 322.380, 15.180],
    ["M9", 41.580, 65.180],
    ["M9", 95.580, 65.180],
    ["M9", 138.780, 65.180],
    ["M9", 192.780, 65.180],
    ["M9", 246.780, 65.180],
    ["M9", 289.980, 65.180],
    ["M9", 343.980, 65.180],
    ["M9", 19.980, 115.180],
    ["M9", 63.180, 115.180],
    ["M9", 117.180, 115.180],
    ["M9", 171.180, 115.180],
    ["M9", 41.580, 165.180],
    ["M9", 95.580, 165.180],
    ["M9", 138.780, 165.180],
]
sources.VSS = [
    ["M9", 46.980, 15.180],
    ["M9", 90.180, 15.180],
    ["M9", 144.180, 15.180],
    ["M9", 198.180, 15.180],
    ["M9", 241.380, 15.180],
    ["M9", 295.380, 15.180],
    ["M9", 338.580, 15.180],
    ["M9", 14.580, 65.180],
    ["M9", 68.580, 65.180],
    ["M9", 122.580, 65.180],
    ["M9", 165.780, 65.180],
    ["M9", 219.780, 65.180],
    ["M9", 262.980, 65.180],
    ["M9", 316.980, 65.180],
    ["M9", 46.980, 115.180],
    ["M9", 90.180, 115.180],
    ["M9", 144.180, 115.180],
    ["M9", 14.580, 165.180],
    ["M9", 68.580, 165.180],
    ["M9", 122.580, 165.180],
    ["M9", 165.780, 165.180],
]
