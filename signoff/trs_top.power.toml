# ------------------------------------------------------------------------------
# trs_top.power.toml : bump feed points of the top supplies
# ------------------------------------------------------------------------------

# Generated from build/trs_top/6_final.odb by 'make bumps', which runs
#   DB=build/trs_top/6_final.odb OUT=signoff/trs_top.power.toml openroad -no_init -exit scripts/bump_sources.tcl
# Changes belong in the script, since this file is overwritten.

# 16 um pads on M9 at 50 um pitch per rail, VSS offset by half a pitch
# in x and y, on a lattice of 17 columns and 9 rows from (16.216, 10.160)
# over a die of 432.432 x 220.320 um

[power]
sources.VDD = [
  # r0 c0 at (15.560, 10.160), moved 0.656 um
  ["M9", 8.360, 4.160],
  ["M9", 8.360, 8.160],
  ["M9", 8.360, 12.160],
  ["M9", 8.360, 16.160],
  # r0 c2 at (65.560, 10.160), moved 0.656 um
  ["M9", 58.360, 4.160],
  ["M9", 58.360, 8.160],
  ["M9", 58.360, 12.160],
  ["M9", 58.360, 16.160],
  # r0 c4 at (115.560, 10.160), moved 0.656 um
  ["M9", 108.360, 4.160],
  ["M9", 108.360, 8.160],
  ["M9", 108.360, 12.160],
  ["M9", 108.360, 16.160],
  # r0 c6 at (165.560, 10.160), moved 0.656 um
  ["M9", 158.360, 4.160],
  ["M9", 158.360, 8.160],
  ["M9", 158.360, 12.160],
  ["M9", 158.360, 16.160],
  # r0 c8 at (215.560, 10.160), moved 0.656 um
  ["M9", 208.360, 4.160],
  ["M9", 208.360, 8.160],
  ["M9", 208.360, 12.160],
  ["M9", 208.360, 16.160],
  # r0 c10 at (265.560, 10.160), moved 0.656 um
  ["M9", 258.360, 4.160],
  ["M9", 258.360, 8.160],
  ["M9", 258.360, 12.160],
  ["M9", 258.360, 16.160],
  # r0 c12 at (315.560, 10.160), moved 0.656 um
  ["M9", 308.360, 4.160],
  ["M9", 308.360, 8.160],
  ["M9", 308.360, 12.160],
  ["M9", 308.360, 16.160],
  # r0 c14 at (365.560, 10.160), moved 0.656 um
  ["M9", 358.360, 4.160],
  ["M9", 358.360, 8.160],
  ["M9", 358.360, 12.160],
  ["M9", 358.360, 16.160],
  # r0 c16 at (415.560, 10.160), moved 0.656 um
  ["M9", 408.360, 4.160],
  ["M9", 408.360, 8.160],
  ["M9", 408.360, 12.160],
  ["M9", 408.360, 16.160],
  # r2 c0 at (15.560, 60.160), moved 0.656 um
  ["M9", 8.360, 54.160],
  ["M9", 8.360, 58.160],
  ["M9", 8.360, 62.160],
  ["M9", 8.360, 66.160],
  # r2 c2 at (65.560, 60.160), moved 0.656 um
  ["M9", 58.360, 54.160],
  ["M9", 58.360, 58.160],
  ["M9", 58.360, 62.160],
  ["M9", 58.360, 66.160],
  # r2 c4 at (115.560, 60.160), moved 0.656 um
  ["M9", 108.360, 54.160],
  ["M9", 108.360, 58.160],
  ["M9", 108.360, 62.160],
  ["M9", 108.360, 66.160],
  # r2 c6 at (165.560, 60.160), moved 0.656 um
  ["M9", 158.360, 54.160],
  ["M9", 158.360, 58.160],
  ["M9", 158.360, 62.160],
  ["M9", 158.360, 66.160],
  # r2 c8 at (215.560, 60.160), moved 0.656 um
  ["M9", 208.360, 54.160],
  ["M9", 208.360, 58.160],
  ["M9", 208.360, 62.160],
  ["M9", 208.360, 66.160],
  # r2 c10 at (265.560, 60.160), moved 0.656 um
  ["M9", 258.360, 54.160],
  ["M9", 258.360, 58.160],
  ["M9", 258.360, 62.160],
  ["M9", 258.360, 66.160],
  # r2 c12 at (315.560, 60.160), moved 0.656 um
  ["M9", 308.360, 54.160],
  ["M9", 308.360, 58.160],
  ["M9", 308.360, 62.160],
  ["M9", 308.360, 66.160],
  # r2 c14 at (365.560, 60.160), moved 0.656 um
  ["M9", 358.360, 54.160],
  ["M9", 358.360, 58.160],
  ["M9", 358.360, 62.160],
  ["M9", 358.360, 66.160],
  # r2 c16 at (415.560, 60.160), moved 0.656 um
  ["M9", 408.360, 54.160],
  ["M9", 408.360, 58.160],
  ["M9", 408.360, 62.160],
  ["M9", 408.360, 66.160],
  # r4 c0 at (15.560, 110.160), moved 0.656 um
  ["M9", 8.360, 104.160],
  ["M9", 8.360, 108.160],
  ["M9", 8.360, 112.160],
  ["M9", 8.360, 116.160],
  # r4 c2 at (65.560, 110.160), moved 0.656 um
  ["M9", 58.360, 104.160],
  ["M9", 58.360, 108.160],
  ["M9", 58.360, 112.160],
  ["M9", 58.360, 116.160],
  # r4 c4 at (115.560, 110.160), moved 0.656 um
  ["M9", 108.360, 104.160],
  ["M9", 108.360, 108.160],
  ["M9", 108.360, 112.160],
  ["M9", 108.360, 116.160],
  # r4 c6 at (165.560, 110.160), moved 0.656 um
  ["M9", 158.360, 104.160],
  ["M9", 158.360, 108.160],
  ["M9", 158.360, 112.160],
  ["M9", 158.360, 116.160],
  # r4 c8 at (215.560, 110.160), moved 0.656 um
  ["M9", 208.360, 104.160],
  ["M9", 208.360, 108.160],
  ["M9", 208.360, 112.160],
  ["M9", 208.360, 116.160],
  # r4 c10 at (265.560, 110.160), moved 0.656 um
  ["M9", 258.360, 104.160],
  ["M9", 258.360, 108.160],
  ["M9", 258.360, 112.160],
  ["M9", 258.360, 116.160],
  # r4 c12 at (315.560, 110.160), moved 0.656 um
  ["M9", 308.360, 104.160],
  ["M9", 308.360, 108.160],
  ["M9", 308.360, 112.160],
  ["M9", 308.360, 116.160],
  # r4 c14 at (365.560, 110.160), moved 0.656 um
  ["M9", 358.360, 104.160],
  ["M9", 358.360, 108.160],
  ["M9", 358.360, 112.160],
  ["M9", 358.360, 116.160],
  # r4 c16 at (415.560, 110.160), moved 0.656 um
  ["M9", 408.360, 104.160],
  ["M9", 408.360, 108.160],
  ["M9", 408.360, 112.160],
  ["M9", 408.360, 116.160],
  # r6 c0 at (15.560, 160.160), moved 0.656 um
  ["M9", 8.360, 154.160],
  ["M9", 8.360, 158.160],
  ["M9", 8.360, 162.160],
  ["M9", 8.360, 166.160],
  # r6 c2 at (65.560, 160.160), moved 0.656 um
  ["M9", 58.360, 154.160],
  ["M9", 58.360, 158.160],
  ["M9", 58.360, 162.160],
  ["M9", 58.360, 166.160],
  # r6 c4 at (115.560, 160.160), moved 0.656 um
  ["M9", 108.360, 154.160],
  ["M9", 108.360, 158.160],
  ["M9", 108.360, 162.160],
  ["M9", 108.360, 166.160],
  # r6 c6 at (165.560, 160.160), moved 0.656 um
  ["M9", 158.360, 154.160],
  ["M9", 158.360, 158.160],
  ["M9", 158.360, 162.160],
  ["M9", 158.360, 166.160],
  # r6 c8 at (215.560, 160.160), moved 0.656 um
  ["M9", 208.360, 154.160],
  ["M9", 208.360, 158.160],
  ["M9", 208.360, 162.160],
  ["M9", 208.360, 166.160],
  # r6 c10 at (265.560, 160.160), moved 0.656 um
  ["M9", 258.360, 154.160],
  ["M9", 258.360, 158.160],
  ["M9", 258.360, 162.160],
  ["M9", 258.360, 166.160],
  # r6 c12 at (315.560, 160.160), moved 0.656 um
  ["M9", 308.360, 154.160],
  ["M9", 308.360, 158.160],
  ["M9", 308.360, 162.160],
  ["M9", 308.360, 166.160],
  # r6 c14 at (365.560, 160.160), moved 0.656 um
  ["M9", 358.360, 154.160],
  ["M9", 358.360, 158.160],
  ["M9", 358.360, 162.160],
  ["M9", 358.360, 166.160],
  # r6 c16 at (415.560, 160.160), moved 0.656 um
  ["M9", 408.360, 154.160],
  ["M9", 408.360, 158.160],
  ["M9", 408.360, 162.160],
  ["M9", 408.360, 166.160],
  # r8 c0 at (15.560, 210.160), moved 0.656 um
  ["M9", 8.360, 204.160],
  ["M9", 8.360, 208.160],
  ["M9", 8.360, 212.160],
  ["M9", 8.360, 216.160],
  # r8 c2 at (65.560, 210.160), moved 0.656 um
  ["M9", 58.360, 204.160],
  ["M9", 58.360, 208.160],
  ["M9", 58.360, 212.160],
  ["M9", 58.360, 216.160],
  # r8 c4 at (115.560, 210.160), moved 0.656 um
  ["M9", 108.360, 204.160],
  ["M9", 108.360, 208.160],
  ["M9", 108.360, 212.160],
  ["M9", 108.360, 216.160],
  # r8 c6 at (165.560, 210.160), moved 0.656 um
  ["M9", 158.360, 204.160],
  ["M9", 158.360, 208.160],
  ["M9", 158.360, 212.160],
  ["M9", 158.360, 216.160],
  # r8 c8 at (215.560, 210.160), moved 0.656 um
  ["M9", 208.360, 204.160],
  ["M9", 208.360, 208.160],
  ["M9", 208.360, 212.160],
  ["M9", 208.360, 216.160],
  # r8 c10 at (265.560, 210.160), moved 0.656 um
  ["M9", 258.360, 204.160],
  ["M9", 258.360, 208.160],
  ["M9", 258.360, 212.160],
  ["M9", 258.360, 216.160],
  # r8 c12 at (315.560, 210.160), moved 0.656 um
  ["M9", 308.360, 204.160],
  ["M9", 308.360, 208.160],
  ["M9", 308.360, 212.160],
  ["M9", 308.360, 216.160],
  # r8 c14 at (365.560, 210.160), moved 0.656 um
  ["M9", 358.360, 204.160],
  ["M9", 358.360, 208.160],
  ["M9", 358.360, 212.160],
  ["M9", 358.360, 216.160],
  # r8 c16 at (415.560, 210.160), moved 0.656 um
  ["M9", 408.360, 204.160],
  ["M9", 408.360, 208.160],
  ["M9", 408.360, 212.160],
  ["M9", 408.360, 216.160],
]
sources.VSS = [
  # r1 c1 at (37.360, 35.160), moved 3.856 um
  ["M9", 30.160, 29.160],
  ["M9", 30.160, 33.160],
  ["M9", 30.160, 37.160],
  ["M9", 30.160, 41.160],
  # r1 c3 at (87.360, 35.160), moved 3.856 um
  ["M9", 80.160, 29.160],
  ["M9", 80.160, 33.160],
  ["M9", 80.160, 37.160],
  ["M9", 80.160, 41.160],
  # r1 c5 at (137.360, 35.160), moved 3.856 um
  ["M9", 130.160, 29.160],
  ["M9", 130.160, 33.160],
  ["M9", 130.160, 37.160],
  ["M9", 130.160, 41.160],
  # r1 c7 at (187.360, 35.160), moved 3.856 um
  ["M9", 180.160, 29.160],
  ["M9", 180.160, 33.160],
  ["M9", 180.160, 37.160],
  ["M9", 180.160, 41.160],
  # r1 c9 at (237.360, 35.160), moved 3.856 um
  ["M9", 230.160, 29.160],
  ["M9", 230.160, 33.160],
  ["M9", 230.160, 37.160],
  ["M9", 230.160, 41.160],
  # r1 c11 at (287.360, 35.160), moved 3.856 um
  ["M9", 280.160, 29.160],
  ["M9", 280.160, 33.160],
  ["M9", 280.160, 37.160],
  ["M9", 280.160, 41.160],
  # r1 c13 at (337.360, 35.160), moved 3.856 um
  ["M9", 330.160, 29.160],
  ["M9", 330.160, 33.160],
  ["M9", 330.160, 37.160],
  ["M9", 330.160, 41.160],
  # r1 c15 at (387.360, 35.160), moved 3.856 um
  ["M9", 380.160, 29.160],
  ["M9", 380.160, 33.160],
  ["M9", 380.160, 37.160],
  ["M9", 380.160, 41.160],
  # r3 c1 at (37.360, 85.160), moved 3.856 um
  ["M9", 30.160, 79.160],
  ["M9", 30.160, 83.160],
  ["M9", 30.160, 87.160],
  ["M9", 30.160, 91.160],
  # r3 c3 at (87.360, 85.160), moved 3.856 um
  ["M9", 80.160, 79.160],
  ["M9", 80.160, 83.160],
  ["M9", 80.160, 87.160],
  ["M9", 80.160, 91.160],
  # r3 c5 at (137.360, 85.160), moved 3.856 um
  ["M9", 130.160, 79.160],
  ["M9", 130.160, 83.160],
  ["M9", 130.160, 87.160],
  ["M9", 130.160, 91.160],
  # r3 c7 at (187.360, 85.160), moved 3.856 um
  ["M9", 180.160, 79.160],
  ["M9", 180.160, 83.160],
  ["M9", 180.160, 87.160],
  ["M9", 180.160, 91.160],
  # r3 c9 at (237.360, 85.160), moved 3.856 um
  ["M9", 230.160, 79.160],
  ["M9", 230.160, 83.160],
  ["M9", 230.160, 87.160],
  ["M9", 230.160, 91.160],
  # r3 c11 at (287.360, 85.160), moved 3.856 um
  ["M9", 280.160, 79.160],
  ["M9", 280.160, 83.160],
  ["M9", 280.160, 87.160],
  ["M9", 280.160, 91.160],
  # r3 c13 at (337.360, 85.160), moved 3.856 um
  ["M9", 330.160, 79.160],
  ["M9", 330.160, 83.160],
  ["M9", 330.160, 87.160],
  ["M9", 330.160, 91.160],
  # r3 c15 at (387.360, 85.160), moved 3.856 um
  ["M9", 380.160, 79.160],
  ["M9", 380.160, 83.160],
  ["M9", 380.160, 87.160],
  ["M9", 380.160, 91.160],
  # r5 c1 at (37.360, 135.160), moved 3.856 um
  ["M9", 30.160, 129.160],
  ["M9", 30.160, 133.160],
  ["M9", 30.160, 137.160],
  ["M9", 30.160, 141.160],
  # r5 c3 at (87.360, 135.160), moved 3.856 um
  ["M9", 80.160, 129.160],
  ["M9", 80.160, 133.160],
  ["M9", 80.160, 137.160],
  ["M9", 80.160, 141.160],
  # r5 c5 at (137.360, 135.160), moved 3.856 um
  ["M9", 130.160, 129.160],
  ["M9", 130.160, 133.160],
  ["M9", 130.160, 137.160],
  ["M9", 130.160, 141.160],
  # r5 c7 at (187.360, 135.160), moved 3.856 um
  ["M9", 180.160, 129.160],
  ["M9", 180.160, 133.160],
  ["M9", 180.160, 137.160],
  ["M9", 180.160, 141.160],
  # r5 c9 at (237.360, 135.160), moved 3.856 um
  ["M9", 230.160, 129.160],
  ["M9", 230.160, 133.160],
  ["M9", 230.160, 137.160],
  ["M9", 230.160, 141.160],
  # r5 c11 at (287.360, 135.160), moved 3.856 um
  ["M9", 280.160, 129.160],
  ["M9", 280.160, 133.160],
  ["M9", 280.160, 137.160],
  ["M9", 280.160, 141.160],
  # r5 c13 at (337.360, 135.160), moved 3.856 um
  ["M9", 330.160, 129.160],
  ["M9", 330.160, 133.160],
  ["M9", 330.160, 137.160],
  ["M9", 330.160, 141.160],
  # r5 c15 at (387.360, 135.160), moved 3.856 um
  ["M9", 380.160, 129.160],
  ["M9", 380.160, 133.160],
  ["M9", 380.160, 137.160],
  ["M9", 380.160, 141.160],
  # r7 c1 at (37.360, 185.160), moved 3.856 um
  ["M9", 30.160, 179.160],
  ["M9", 30.160, 183.160],
  ["M9", 30.160, 187.160],
  ["M9", 30.160, 191.160],
  # r7 c3 at (87.360, 185.160), moved 3.856 um
  ["M9", 80.160, 179.160],
  ["M9", 80.160, 183.160],
  ["M9", 80.160, 187.160],
  ["M9", 80.160, 191.160],
  # r7 c5 at (137.360, 185.160), moved 3.856 um
  ["M9", 130.160, 179.160],
  ["M9", 130.160, 183.160],
  ["M9", 130.160, 187.160],
  ["M9", 130.160, 191.160],
  # r7 c7 at (187.360, 185.160), moved 3.856 um
  ["M9", 180.160, 179.160],
  ["M9", 180.160, 183.160],
  ["M9", 180.160, 187.160],
  ["M9", 180.160, 191.160],
  # r7 c9 at (237.360, 185.160), moved 3.856 um
  ["M9", 230.160, 179.160],
  ["M9", 230.160, 183.160],
  ["M9", 230.160, 187.160],
  ["M9", 230.160, 191.160],
  # r7 c11 at (287.360, 185.160), moved 3.856 um
  ["M9", 280.160, 179.160],
  ["M9", 280.160, 183.160],
  ["M9", 280.160, 187.160],
  ["M9", 280.160, 191.160],
  # r7 c13 at (337.360, 185.160), moved 3.856 um
  ["M9", 330.160, 179.160],
  ["M9", 330.160, 183.160],
  ["M9", 330.160, 187.160],
  ["M9", 330.160, 191.160],
  # r7 c15 at (387.360, 185.160), moved 3.856 um
  ["M9", 380.160, 179.160],
  ["M9", 380.160, 183.160],
  ["M9", 380.160, 187.160],
  ["M9", 380.160, 191.160],
]
