Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 8
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.011
0 0.144 0.144 0.011
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 3 width 0.018
0.018 8.5e-05 1.1e-05 0.011
0.036 4.25e-05 2.1e-05 0.011
0.108 0 4.1e-05 0.011
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.018

Metal 1 UNDER 2
DIST count 2 width 0.018
0.018 7.5e-05 3.1e-05 0.011
0.072 0 6.1e-05 0.011
END DIST

Metal 1 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 1 DIAGUNDER 2
DIST count 2 width 0.018
0 0 2.1e-05 0.011
0.108 0 0 0.011
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.021
0 0.144 0.144 0.021
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 3 width 0.018
0.018 8.5e-05 1.2e-05 0.021
0.036 4.25e-05 2.2e-05 0.021
0.108 0 4.2e-05 0.021
END DIST

Metal 2 OVER 1
DIST count 3 width 0.018
0.018 9.5e-05 1.2e-05 0.021
0.036 5.25e-05 2.2e-05 0.021
0.108 0 4.2e-05 0.021
END DIST

Metal 2 UNDER
WIDTH Table 1 entries:  0.018

Metal 2 UNDER 3
DIST count 2 width 0.018
0.018 7.5e-05 3.2e-05 0.021
0.072 0 6.2e-05 0.021
END DIST

Metal 2 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 2 DIAGUNDER 3
DIST count 2 width 0.018
0 0 2.2e-05 0.021
0.108 0 0 0.021
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1 UNDER 3
DIST count 2 width 0.018
0.018 6.5e-05 2.2e-05 0.021
0.09 0 5.2e-05 0.021
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.018

Metal 3 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.031
0 0.144 0.144 0.031
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 0
DIST count 3 width 0.018
0.018 8.5e-05 1.3e-05 0.031
0.036 4.25e-05 2.3e-05 0.031
0.108 0 4.3e-05 0.031
END DIST

Metal 3 OVER 1
DIST count 3 width 0.018
0.018 9.5e-05 1.3e-05 0.031
0.036 5.25e-05 2.3e-05 0.031
0.108 0 4.3e-05 0.031
END DIST

Metal 3 OVER 2
DIST count 3 width 0.018
0.018 10.5e-05 1.3e-05 0.031
0.036 6.25e-05 2.3e-05 0.031
0.108 0 4.3e-05 0.031
END DIST

Metal 3 UNDER
WIDTH Table 1 entries:  0.018

Metal 3 UNDER 4
DIST count 2 width 0.018
0.018 7.5e-05 3.3e-05 0.031
0.072 0 6.3e-05 0.031
END DIST

Metal 3 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 3 DIAGUNDER 4
DIST count 2 width 0.018
0 0 2.3e-05 0.031
0.108 0 0 0.031
END DIST

Metal 3 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 2 UNDER 4
DIST count 2 width 0.018
0.018 6.5e-05 2.3e-05 0.031
0.09 0 5.3e-05 0.031
END DIST

Metal 4 RESOVER
WIDTH Table 1 entries:  0.024

Metal 4 RESOVER 0
DIST count 2 width 0.024
0 0 0 0.041
0 0.144 0.144 0.041
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.024

Metal 4 OVER 0
DIST count 3 width 0.024
0.018 8.5e-05 1.4e-05 0.041
0.036 4.25e-05 2.4e-05 0.041
0.108 0 4.4e-05 0.041
END DIST

Metal 4 OVER 1
DIST count 3 width 0.024
0.018 9.5e-05 1.4e-05 0.041
0.036 5.25e-05 2.4e-05 0.041
0.108 0 4.4e-05 0.041
END DIST

Metal 4 OVER 2
DIST count 3 width 0.024
0.018 10.5e-05 1.4e-05 0.041
0.036 6.25e-05 2.4e-05 0.041
0.108 0 4.4e-05 0.041
END DIST

Metal 4 OVER 3
DIST count 3 width 0.024
0.018 11.5e-05 1.4e-05 0.041
0.036 7.25e-05 2.4e-05 0.041
0.108 0 4.4e-05 0.041
END DIST

Metal 4 UNDER
WIDTH Table 1 entries:  0.024

Metal 4 UNDER 5
DIST count 2 width 0.024
0.018 7.5e-05 3.4e-05 0.041
0.072 0 6.4e-05 0.041
END DIST

Metal 4 DIAGUNDER
WIDTH Table 1 entries:  0.024

Metal 4 DIAGUNDER 5
DIST count 2 width 0.024
0 0 2.4e-05 0.041
0.108 0 0 0.041
END DIST

Metal 4 OVERUNDER
WIDTH Table 1 entries:  0.024

Metal 4 OVER 3 UNDER 5
DIST count 2 width 0.024
0.018 6.5e-05 2.4e-05 0.041
0.09 0 5.4e-05 0.041
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.024

Metal 5 RESOVER 0
DIST count 2 width 0.024
0 0 0 0.051
0 0.144 0.144 0.051
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 0
DIST count 3 width 0.024
0.018 8.5e-05 1.5e-05 0.051
0.036 4.25e-05 2.5e-05 0.051
0.108 0 4.5e-05 0.051
END DIST

Metal 5 OVER 1
DIST count 3 width 0.024
0.018 9.5e-05 1.5e-05 0.051
0.036 5.25e-05 2.5e-05 0.051
0.108 0 4.5e-05 0.051
END DIST

Metal 5 OVER 2
DIST count 3 width 0.024
0.018 10.5e-05 1.5e-05 0.051
0.036 6.25e-05 2.5e-05 0.051
0.108 0 4.5e-05 0.051
END DIST

Metal 5 OVER 3
DIST count 3 width 0.024
0.018 11.5e-05 1.5e-05 0.051
0.036 7.25e-05 2.5e-05 0.051
0.108 0 4.5e-05 0.051
END DIST

Metal 5 OVER 4
DIST count 3 width 0.024
0.018 12.5e-05 1.5e-05 0.051
0.036 8.25e-05 2.5e-05 0.051
0.108 0 4.5e-05 0.051
END DIST

Metal 5 UNDER
WIDTH Table 1 entries:  0.024

Metal 5 UNDER 6
DIST count 2 width 0.024
0.018 7.5e-05 3.5e-05 0.051
0.072 0 6.5e-05 0.051
END DIST

Metal 5 DIAGUNDER
WIDTH Table 1 entries:  0.024

Metal 5 DIAGUNDER 6
DIST count 2 width 0.024
0 0 2.5e-05 0.051
0.108 0 0 0.051
END DIST

Metal 5 OVERUNDER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 4 UNDER 6
DIST count 2 width 0.024
0.018 6.5e-05 2.5e-05 0.051
0.09 0 5.5e-05 0.051
END DIST

Metal 6 RESOVER
WIDTH Table 1 entries:  0.032

Metal 6 RESOVER 0
DIST count 2 width 0.032
0 0 0 0.061
0 0.144 0.144 0.061
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.032

Metal 6 OVER 0
DIST count 3 width 0.032
0.018 8.5e-05 1.6e-05 0.061
0.036 4.25e-05 2.6e-05 0.061
0.108 0 4.6e-05 0.061
END DIST

Metal 6 OVER 1
DIST count 3 width 0.032
0.018 9.5e-05 1.6e-05 0.061
0.036 5.25e-05 2.6e-05 0.061
0.108 0 4.6e-05 0.061
END DIST

Metal 6 OVER 2
DIST count 3 width 0.032
0.018 10.5e-05 1.6e-05 0.061
0.036 6.25e-05 2.6e-05 0.061
0.108 0 4.6e-05 0.061
END DIST

Metal 6 OVER 3
DIST count 3 width 0.032
0.018 11.5e-05 1.6e-05 0.061
0.036 7.25e-05 2.6e-05 0.061
0.108 0 4.6e-05 0.061
END DIST

Metal 6 OVER 4
DIST count 3 width 0.032
0.018 12.5e-05 1.6e-05 0.061
0.036 8.25e-05 2.6e-05 0.061
0.108 0 4.6e-05 0.061
END DIST

Metal 6 OVER 5
DIST count 3 width 0.032
0.018 13.5e-05 1.6e-05 0.061
0.036 9.25e-05 2.6e-05 0.061
0.108 0 4.6e-05 0.061
END DIST

Metal 6 UNDER
WIDTH Table 1 entries:  0.032

Metal 6 UNDER 7
DIST count 2 width 0.032
0.018 7.5e-05 3.6e-05 0.061
0.072 0 6.6e-05 0.061
END DIST

Metal 6 DIAGUNDER
WIDTH Table 1 entries:  0.032

Metal 6 DIAGUNDER 7
DIST count 2 width 0.032
0 0 2.6e-05 0.061
0.108 0 0 0.061
END DIST

Metal 6 OVERUNDER
WIDTH Table 1 entries:  0.032

Metal 6 OVER 5 UNDER 7
DIST count 2 width 0.032
0.018 6.5e-05 2.6e-05 0.061
0.09 0 5.6e-05 0.061
END DIST

Metal 7 RESOVER
WIDTH Table 1 entries:  0.032

Metal 7 RESOVER 0
DIST count 2 width 0.032
0 0 0 0.071
0 0.144 0.144 0.071
END DIST

Metal 7 OVER
WIDTH Table 1 entries:  0.032

Metal 7 OVER 0
DIST count 3 width 0.032
0.018 8.5e-05 1.7e-05 0.071
0.036 4.25e-05 2.7e-05 0.071
0.108 0 4.7e-05 0.071
END DIST

Metal 7 OVER 1
DIST count 3 width 0.032
0.018 9.5e-05 1.7e-05 0.071
0.036 5.25e-05 2.7e-05 0.071
0.108 0 4.7e-05 0.071
END DIST

Metal 7 OVER 2
DIST count 3 width 0.032
0.018 10.5e-05 1.7e-05 0.071
0.036 6.25e-05 2.7e-05 0.071
0.108 0 4.7e-05 0.071
END DIST

Metal 7 OVER 3
DIST count 3 width 0.032
0.018 11.5e-05 1.7e-05 0.071
0.036 7.25e-05 2.7e-05 0.071
0.108 0 4.7e-05 0.071
END DIST

Metal 7 OVER 4
DIST count 3 width 0.032
0.018 12.5e-05 1.7e-05 0.071
0.036 8.25e-05 2.7e-05 0.071
0.108 0 4.7e-05 0.071
END DIST

Metal 7 OVER 5
DIST count 3 width 0.032
0.018 13.5e-05 1.7e-05 0.071
0.036 9.25e-05 2.7e-05 0.071
0.108 0 4.7e-05 0.071
END DIST

Metal 7 OVER 6
DIST count 3 width 0.032
0.018 14.5e-05 1.7e-05 0.071
0.036 10.25e-05 2.7e-05 0.071
0.108 0 4.7e-05 0.071
END DIST

Metal 7 UNDER
WIDTH Table 1 entries:  0.032

Metal 7 UNDER 8
DIST count 2 width 0.032
0.018 7.5e-05 3.7e-05 0.071
0.072 0 6.7e-05 0.071
END DIST

Metal 7 DIAGUNDER
WIDTH Table 1 entries:  0.032

Metal 7 DIAGUNDER 8
DIST count 2 width 0.032
0 0 2.7e-05 0.071
0.108 0 0 0.071
END DIST

Metal 7 OVERUNDER
WIDTH Table 1 entries:  0.032

Metal 7 OVER 6 UNDER 8
DIST count 2 width 0.032
0.018 6.5e-05 2.7e-05 0.071
0.09 0 5.7e-05 0.071
END DIST

Metal 8 RESOVER
WIDTH Table 1 entries:  0.032

Metal 8 RESOVER 0
DIST count 2 width 0.032
0 0 0 0.081
0 0.144 0.144 0.081
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.032

Metal 8 OVER 0
DIST count 3 width 0.032
0.018 8.5e-05 1.8e-05 0.081
0.036 4.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

Metal 8 OVER 1
DIST count 3 width 0.032
0.018 9.5e-05 1.8e-05 0.081
0.036 5.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

Metal 8 OVER 2
DIST count 3 width 0.032
0.018 10.5e-05 1.8e-05 0.081
0.036 6.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

Metal 8 OVER 3
DIST count 3 width 0.032
0.018 11.5e-05 1.8e-05 0.081
0.036 7.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

Metal 8 OVER 4
DIST count 3 width 0.032
0.018 12.5e-05 1.8e-05 0.081
0.036 8.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

Metal 8 OVER 5
DIST count 3 width 0.032
0.018 13.5e-05 1.8e-05 0.081
0.036 9.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

Metal 8 OVER 6
DIST count 3 width 0.032
0.018 14.5e-05 1.8e-05 0.081
0.036 10.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

Metal 8 OVER 7
DIST count 3 width 0.032
0.018 15.5e-05 1.8e-05 0.081
0.036 11.25e-05 2.8e-05 0.081
0.108 0 4.8e-05 0.081
END DIST

END DensityModel 0
