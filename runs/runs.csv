run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first-placement,place,-12.195,-128.372,-0.390,0,,1757800
cell-count,synth,,,,,,
capture-placement,place,-12.154,-123.038,-0.336,0,,1757800
boundary-capture-placement,place,0.375,0.000,-0.317,0,,1757800
power-grid,place,0.507,0.000,-0.332,0,,
route-1,route,-1.525,-20.220,0.010,0,0,1807914
route-2,route,0.060,0.000,-0.010,0,0,1818214
route-3,route,-0.420,-2.000,0.010,0,0,1818615
route-4,route,-0.310,-0.310,-0.110,0,0,1820034
route-5,route,-0.300,-0.300,-0.110,0,0,1820034
operand-channel,place,0.975,0.000,-0.347,0,,
trial-eco-1,signoff,0.754,0.000,-2.091,0,0,1821322
trial-eco-4,signoff,0.798,0.000,-0.004,0,0,1831220
trial-eco-two-pass,signoff,0.797,0.000,0.066,0,0,1831626
signoff-build,signoff,0.672,0.000,0.079,0,1223,1829997
release,signoff,0.516,0.000,0.053,0,0,1830832
release-1.0.1,signoff,0.516,0.000,0.053,0,0,1830832
eco-revb-worktree,signoff,0.506,0.000,0.080,0,0,1834796
release-1.1-revb,signoff,0.505,0.000,0.087,0,0,1834843
release-1.1-first-35a7bc3,signoff,0.503,0.000,0.079,0,0,1834787
spares-b0-first-trunks-open,signoff,,,,0,,1856210
spares-b0-worktree,signoff,0.488,0.000,0.085,0,0,1856210
revb1-trunks-left-to-router,signoff,,,,0,,1856210
revb1-worktree,signoff,0.487,0.000,0.084,0,0,1856210
revb1-extra-drc-release-fill,drc,,,,,60542965,1856210
revb1-slits-one-row,signoff,0.487,0.000,0.084,0,6,1856210
revb1-slits-offgrid,signoff,0.487,0.000,0.084,0,104,1856210
revb1-final-stream-drc,drc,,,,,0,1856210
release-1.2-revb,signoff,0.505,0.000,0.087,0,0,1834843
release-1.2-revb0,signoff,0.488,0.000,0.085,0,0,1856210
release-1.2-revb1,signoff,0.487,0.000,0.084,0,0,1856210
release-1.2-revb1-extra-drc,drc,,,,,0,1856210
revb1-b2-session,signoff,0.487,0.000,0.084,0,0,1856210
revb2-mbist-early-end-trial,eco,-7.092,,,,,1856210
revb2-first-signoff,signoff,-0.193,-0.193,,0,,1856210
revb2-worktree,signoff,0.665,0.000,0.082,0,0,1856210
early-eco-ci-trial,early,,,,,,
revb2-reset-first-form-bsdl,bench,,,,,,
revb2-reset-timing-clocked-chain-only,eco,-2.748,,,,,1856210
revb2-bclk-stopped-bench,bench,,,,,,
revb2-crossing-first-equiv,signoff,0.670,0.000,0.086,0,0,1856210
revb2-crossing,signoff,0.670,0.000,0.086,0,0,1856210
revb2-extra-drc,drc,,,,,0,1856210
ci-clean-synth-race,ci,,,,,,
revb2-clean-clone,signoff,0.670,0.000,0.086,0,0,1856210
tool-rows-retry-1.6d,signoff,,,,,,
revb2-clk-stopped-bench,bench,,,,,,
revb2-clock-mux-first-record,signoff,0.670,0.000,0.086,0,0,1856210
revb2-clock-mux,signoff,0.670,0.000,0.086,0,0,1856210
revb2-clock-mux-extra-drc,drc,,,,,0,1856210
revb2-clock-mux-unit,bench,,,,,,
ci-clock-mux,ci,,,,,,
revb2-clock-mux-clean-clone,signoff,0.670,0.000,0.086,0,0,1856210
tool-rows-retry-clock-mux,signoff,,,,,,
antenna-baseline-b4f7820,antenna,,,,,20,
antenna-fill-satipo,signoff,0.508,0.000,0.059,0,0,1830897
antenna-fill-revb,signoff,0.492,0.000,0.080,0,0,1834922
antenna-fill-revb0,signoff,0.475,0.000,0.078,0,0,1856288
antenna-fill-revb1,signoff,0.477,0.000,0.079,0,0,1856288
antenna-fill-revb2,signoff,0.637,0.000,0.079,0,0,1856288
antenna-fill-second-copy,drc,,,,,0,1830897
antenna-fill-extra-drc,drc,,,,,0,
antenna-fill-sequencer-tail-bench,bench,,,,,,
ci-antenna-fill,ci,,,,,,
