# written by scripts/power_sources.py from the routed top
# feed points at both ends of every TopMetal2 strap, where the chip's core ring joins the grid
[power]
sources.VDD = [
    ["TopMetal2", 22.16, 40.68],
    ["TopMetal2", 2441.20, 40.68],
    ["TopMetal2", 22.16, 80.68],
    ["TopMetal2", 2441.20, 80.68],
    ["TopMetal2", 22.16, 120.68],
    ["TopMetal2", 2441.20, 120.68],
    ["TopMetal2", 22.16, 160.68],
    ["TopMetal2", 2441.20, 160.68],
    ["TopMetal2", 22.16, 200.68],
    ["TopMetal2", 2441.20, 200.68],
    ["TopMetal2", 22.16, 240.68],
    ["TopMetal2", 2441.20, 240.68],
    ["TopMetal2", 22.16, 280.68],
    ["TopMetal2", 2441.20, 280.68],
    ["TopMetal2", 22.16, 320.68],
    ["TopMetal2", 2441.20, 320.68],
    ["TopMetal2", 22.16, 360.68],
    ["TopMetal2", 2441.20, 360.68],
    ["TopMetal2", 22.16, 400.68],
    ["TopMetal2", 2441.20, 400.68],
    ["TopMetal2", 22.16, 440.68],
    ["TopMetal2", 2441.20, 440.68],
    ["TopMetal2", 22.16, 480.68],
    ["TopMetal2", 2441.20, 480.68],
    ["TopMetal2", 22.16, 520.68],
    ["TopMetal2", 2441.20, 520.68],
    ["TopMetal2", 22.16, 560.68],
    ["TopMetal2", 2441.20, 560.68],
    ["TopMetal2", 22.16, 600.68],
    ["TopMetal2", 2441.20, 600.68],
    ["TopMetal2", 22.16, 640.68],
    ["TopMetal2", 2441.20, 640.68],
    ["TopMetal2", 22.16, 680.68],
    ["TopMetal2", 2441.20, 680.68],
    ["TopMetal2", 22.16, 720.68],
    ["TopMetal2", 2441.20, 720.68],
    ["TopMetal2", 22.16, 760.68],
    ["TopMetal2", 2441.20, 760.68],
    ["TopMetal2", 22.16, 800.68],
    ["TopMetal2", 2441.20, 800.68],
    ["TopMetal2", 22.16, 840.68],
    ["TopMetal2", 2441.20, 840.68],
    ["TopMetal2", 22.16, 880.68],
    ["TopMetal2", 2441.20, 880.68],
    ["TopMetal2", 22.16, 920.68],
    ["TopMetal2", 2441.20, 920.68],
    ["TopMetal2", 22.16, 960.68],
    ["TopMetal2", 2441.20, 960.68],
    ["TopMetal2", 22.16, 1000.68],
    ["TopMetal2", 2441.20, 1000.68],
    ["TopMetal2", 22.16, 1040.68],
    ["TopMetal2", 2441.20, 1040.68],
    ["TopMetal2", 22.16, 1080.68],
    ["TopMetal2", 2441.20, 1080.68],
    ["TopMetal2", 22.16, 1120.68],
    ["TopMetal2", 2441.20, 1120.68],
    ["TopMetal2", 22.16, 1160.68],
    ["TopMetal2", 2441.20, 1160.68],
    ["TopMetal2", 22.16, 1200.68],
    ["TopMetal2", 2441.20, 1200.68],
    ["TopMetal2", 22.16, 1240.68],
    ["TopMetal2", 2441.20, 1240.68],
    ["TopMetal2", 22.16, 1280.68],
    ["TopMetal2", 2441.20, 1280.68],
    ["TopMetal2", 22.16, 1320.68],
    ["TopMetal2", 2441.20, 1320.68],
    ["TopMetal2", 22.16, 1360.68],
    ["TopMetal2", 2441.20, 1360.68],
    ["TopMetal2", 22.16, 1400.68],
    ["TopMetal2", 2441.20, 1400.68],
    ["TopMetal2", 22.16, 1440.68],
    ["TopMetal2", 2441.20, 1440.68],
]
sources.VSS = [
    ["TopMetal2", 22.16, 32.68],
    ["TopMetal2", 2441.20, 32.68],
    ["TopMetal2", 22.16, 72.68],
    ["TopMetal2", 2441.20, 72.68],
    ["TopMetal2", 22.16, 112.68],
    ["TopMetal2", 2441.20, 112.68],
    ["TopMetal2", 22.16, 152.68],
    ["TopMetal2", 2441.20, 152.68],
    ["TopMetal2", 22.16, 192.68],
    ["TopMetal2", 2441.20, 192.68],
    ["TopMetal2", 22.16, 232.68],
    ["TopMetal2", 2441.20, 232.68],
    ["TopMetal2", 22.16, 272.68],
    ["TopMetal2", 2441.20, 272.68],
    ["TopMetal2", 22.16, 312.68],
    ["TopMetal2", 2441.20, 312.68],
    ["TopMetal2", 22.16, 352.68],
    ["TopMetal2", 2441.20, 352.68],
    ["TopMetal2", 22.16, 392.68],
    ["TopMetal2", 2441.20, 392.68],
    ["TopMetal2", 22.16, 432.68],
    ["TopMetal2", 2441.20, 432.68],
    ["TopMetal2", 22.16, 472.68],
    ["TopMetal2", 2441.20, 472.68],
    ["TopMetal2", 22.16, 512.68],
    ["TopMetal2", 2441.20, 512.68],
    ["TopMetal2", 22.16, 552.68],
    ["TopMetal2", 2441.20, 552.68],
    ["TopMetal2", 22.16, 592.68],
    ["TopMetal2", 2441.20, 592.68],
    ["TopMetal2", 22.16, 632.68],
    ["TopMetal2", 2441.20, 632.68],
    ["TopMetal2", 22.16, 672.68],
    ["TopMetal2", 2441.20, 672.68],
    ["TopMetal2", 22.16, 712.68],
    ["TopMetal2", 2441.20, 712.68],
    ["TopMetal2", 22.16, 752.68],
    ["TopMetal2", 2441.20, 752.68],
    ["TopMetal2", 22.16, 792.68],
    ["TopMetal2", 2441.20, 792.68],
    ["TopMetal2", 22.16, 832.68],
    ["TopMetal2", 2441.20, 832.68],
    ["TopMetal2", 22.16, 872.68],
    ["TopMetal2", 2441.20, 872.68],
    ["TopMetal2", 22.16, 912.68],
    ["TopMetal2", 2441.20, 912.68],
    ["TopMetal2", 22.16, 952.68],
    ["TopMetal2", 2441.20, 952.68],
    ["TopMetal2", 22.16, 992.68],
    ["TopMetal2", 2441.20, 992.68],
    ["TopMetal2", 22.16, 1032.68],
    ["TopMetal2", 2441.20, 1032.68],
    ["TopMetal2", 22.16, 1072.68],
    ["TopMetal2", 2441.20, 1072.68],
    ["TopMetal2", 22.16, 1112.68],
    ["TopMetal2", 2441.20, 1112.68],
    ["TopMetal2", 22.16, 1152.68],
    ["TopMetal2", 2441.20, 1152.68],
    ["TopMetal2", 22.16, 1192.68],
    ["TopMetal2", 2441.20, 1192.68],
    ["TopMetal2", 22.16, 1232.68],
    ["TopMetal2", 2441.20, 1232.68],
    ["TopMetal2", 22.16, 1272.68],
    ["TopMetal2", 2441.20, 1272.68],
    ["TopMetal2", 22.16, 1312.68],
    ["TopMetal2", 2441.20, 1312.68],
    ["TopMetal2", 22.16, 1352.68],
    ["TopMetal2", 2441.20, 1352.68],
    ["TopMetal2", 22.16, 1392.68],
    ["TopMetal2", 2441.20, 1392.68],
    ["TopMetal2", 22.16, 1432.68],
    ["TopMetal2", 2441.20, 1432.68],
]
