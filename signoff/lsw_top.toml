# ============================================================================
# lsw_top.toml : sign-off configuration of the request window top level
# ============================================================================

include  = ["signoff/lsw_top.limits.toml", "signoff/lsw_top.common.toml"]
design   = "designs/lsw_top.json"

[files]
synth = "build/top/synth/synth.v"
def   = "build/top/final/lsw_top.def"
gds   = "build/top/final/lsw_top.gds"

# ---------------------------------------------------------------- power
# Feed points at the bumps, written by flow/top/bump_sources.py
# from the bump pins of build/top/final/lsw_top.def, 16 points a pad.
[power.sources]
VDD = [
  ["M9", 152.752, 68.513],
  ["M9", 152.752, 68.539],
  ["M9", 152.752, 68.566],
  ["M9", 152.752, 68.592],
  ["M9", 152.752, 68.618],
  ["M9", 152.752, 68.644],
  ["M9", 152.752, 68.671],
  ["M9", 152.752, 68.697],
  ["M9", 146.085, 53.710],
  ["M9", 146.085, 55.710],
  ["M9", 146.085, 57.710],
  ["M9", 146.085, 59.710],
  ["M9", 146.085, 61.710],
  ["M9", 146.085, 63.710],
  ["M9", 146.085, 65.710],
  ["M9", 146.085, 67.710],
  ["M9", 32.746, 93.710],
  ["M9", 32.746, 95.710],
  ["M9", 32.746, 97.710],
  ["M9", 32.746, 99.710],
  ["M9", 32.746, 101.710],
  ["M9", 32.746, 103.710],
  ["M9", 32.746, 105.710],
  ["M9", 32.746, 107.710],
  ["M9", 26.079, 93.710],
  ["M9", 26.079, 95.710],
  ["M9", 26.079, 97.710],
  ["M9", 26.079, 99.710],
  ["M9", 26.079, 101.710],
  ["M9", 26.079, 103.710],
  ["M9", 26.079, 105.710],
  ["M9", 26.079, 107.710],
  ["M9", 112.750, 93.710],
  ["M9", 112.750, 95.710],
  ["M9", 112.750, 97.710],
  ["M9", 112.750, 99.710],
  ["M9", 112.750, 101.710],
  ["M9", 112.750, 103.710],
  ["M9", 112.750, 105.710],
  ["M9", 112.750, 107.710],
  ["M9", 106.083, 93.710],
  ["M9", 106.083, 95.710],
  ["M9", 106.083, 97.710],
  ["M9", 106.083, 99.710],
  ["M9", 106.083, 101.710],
  ["M9", 106.083, 103.710],
  ["M9", 106.083, 105.710],
  ["M9", 106.083, 107.710],
  ["M9", 192.754, 93.710],
  ["M9", 192.754, 95.710],
  ["M9", 192.754, 97.710],
  ["M9", 192.754, 99.710],
  ["M9", 192.754, 101.710],
  ["M9", 192.754, 103.710],
  ["M9", 192.754, 105.710],
  ["M9", 192.754, 107.710],
  ["M9", 186.087, 93.710],
  ["M9", 186.087, 95.710],
  ["M9", 186.087, 97.710],
  ["M9", 186.087, 99.710],
  ["M9", 186.087, 101.710],
  ["M9", 186.087, 103.710],
  ["M9", 186.087, 105.710],
  ["M9", 186.087, 107.710],
  ["M9", 272.758, 93.710],
  ["M9", 272.758, 95.710],
  ["M9", 272.758, 97.710],
  ["M9", 272.758, 99.710],
  ["M9", 272.758, 101.710],
  ["M9", 272.758, 103.710],
  ["M9", 272.758, 105.710],
  ["M9", 272.758, 107.710],
  ["M9", 266.091, 93.710],
  ["M9", 266.091, 95.710],
  ["M9", 266.091, 97.710],
  ["M9", 266.091, 99.710],
  ["M9", 266.091, 101.710],
  ["M9", 266.091, 103.710],
  ["M9", 266.091, 105.710],
  ["M9", 266.091, 107.710],
  ["M9", 152.752, 132.752],
  ["M9", 152.752, 132.836],
  ["M9", 152.752, 132.920],
  ["M9", 152.752, 133.004],
  ["M9", 152.752, 133.089],
  ["M9", 152.752, 133.173],
  ["M9", 152.752, 133.257],
  ["M9", 152.752, 133.341],
  ["M9", 146.085, 133.710],
  ["M9", 146.085, 135.710],
  ["M9", 146.085, 137.710],
  ["M9", 146.085, 139.710],
  ["M9", 146.085, 141.710],
  ["M9", 146.085, 143.710],
  ["M9", 146.085, 145.710],
  ["M9", 146.085, 147.710],
]
VDD_WIN = [
  ["M9", 32.746, 13.710],
  ["M9", 32.746, 15.710],
  ["M9", 32.746, 17.710],
  ["M9", 32.746, 19.710],
  ["M9", 32.746, 21.710],
  ["M9", 32.746, 23.710],
  ["M9", 32.746, 25.710],
  ["M9", 32.746, 27.710],
  ["M9", 26.079, 13.710],
  ["M9", 26.079, 15.710],
  ["M9", 26.079, 17.710],
  ["M9", 26.079, 19.710],
  ["M9", 26.079, 21.710],
  ["M9", 26.079, 23.710],
  ["M9", 26.079, 25.710],
  ["M9", 26.079, 27.710],
  ["M9", 112.750, 13.710],
  ["M9", 112.750, 15.710],
  ["M9", 112.750, 17.710],
  ["M9", 112.750, 19.710],
  ["M9", 112.750, 21.710],
  ["M9", 112.750, 23.710],
  ["M9", 112.750, 25.710],
  ["M9", 112.750, 27.710],
  ["M9", 106.083, 13.710],
  ["M9", 106.083, 15.710],
  ["M9", 106.083, 17.710],
  ["M9", 106.083, 19.710],
  ["M9", 106.083, 21.710],
  ["M9", 106.083, 23.710],
  ["M9", 106.083, 25.710],
  ["M9", 106.083, 27.710],
  ["M9", 192.746, 13.710],
  ["M9", 192.746, 15.710],
  ["M9", 192.746, 17.710],
  ["M9", 192.746, 19.710],
  ["M9", 192.746, 21.710],
  ["M9", 192.746, 23.710],
  ["M9", 192.746, 25.710],
  ["M9", 192.746, 27.710],
  ["M9", 186.079, 13.710],
  ["M9", 186.079, 15.710],
  ["M9", 186.079, 17.710],
  ["M9", 186.079, 19.710],
  ["M9", 186.079, 21.710],
  ["M9", 186.079, 23.710],
  ["M9", 186.079, 25.710],
  ["M9", 186.079, 27.710],
  ["M9", 272.750, 13.710],
  ["M9", 272.750, 15.710],
  ["M9", 272.750, 17.710],
  ["M9", 272.750, 19.710],
  ["M9", 272.750, 21.710],
  ["M9", 272.750, 23.710],
  ["M9", 272.750, 25.710],
  ["M9", 272.750, 27.710],
  ["M9", 266.083, 13.710],
  ["M9", 266.083, 15.710],
  ["M9", 266.083, 17.710],
  ["M9", 266.083, 19.710],
  ["M9", 266.083, 21.710],
  ["M9", 266.083, 23.710],
  ["M9", 266.083, 25.710],
  ["M9", 266.083, 27.710],
  ["M9", 72.748, 53.634],
  ["M9", 72.748, 55.483],
  ["M9", 72.748, 57.332],
  ["M9", 72.748, 59.181],
  ["M9", 72.748, 61.029],
  ["M9", 72.748, 62.878],
  ["M9", 72.748, 64.727],
  ["M9", 72.748, 66.576],
  ["M9", 66.081, 53.634],
  ["M9", 66.081, 55.483],
  ["M9", 66.081, 57.332],
  ["M9", 66.081, 59.181],
  ["M9", 66.081, 61.029],
  ["M9", 66.081, 62.878],
  ["M9", 66.081, 64.727],
  ["M9", 66.081, 66.576],
  ["M9", 232.748, 53.634],
  ["M9", 232.748, 55.483],
  ["M9", 232.748, 57.332],
  ["M9", 232.748, 59.181],
  ["M9", 232.748, 61.029],
  ["M9", 232.748, 62.878],
  ["M9", 232.748, 64.727],
  ["M9", 232.748, 66.576],
  ["M9", 226.081, 53.634],
  ["M9", 226.081, 55.483],
  ["M9", 226.081, 57.332],
  ["M9", 226.081, 59.181],
  ["M9", 226.081, 61.029],
  ["M9", 226.081, 62.878],
  ["M9", 226.081, 64.727],
  ["M9", 226.081, 66.576],
  ["M9", 72.748, 134.844],
  ["M9", 72.748, 136.693],
  ["M9", 72.748, 138.542],
  ["M9", 72.748, 140.391],
  ["M9", 72.748, 142.239],
  ["M9", 72.748, 144.088],
  ["M9", 72.748, 145.937],
  ["M9", 72.748, 147.786],
  ["M9", 66.081, 134.844],
  ["M9", 66.081, 136.693],
  ["M9", 66.081, 138.542],
  ["M9", 66.081, 140.391],
  ["M9", 66.081, 142.239],
  ["M9", 66.081, 144.088],
  ["M9", 66.081, 145.937],
  ["M9", 66.081, 147.786],
  ["M9", 232.748, 134.844],
  ["M9", 232.748, 136.693],
  ["M9", 232.748, 138.542],
  ["M9", 232.748, 140.391],
  ["M9", 232.748, 142.239],
  ["M9", 232.748, 144.088],
  ["M9", 232.748, 145.937],
  ["M9", 232.748, 147.786],
  ["M9", 226.081, 134.844],
  ["M9", 226.081, 136.693],
  ["M9", 226.081, 138.542],
  ["M9", 226.081, 140.391],
  ["M9", 226.081, 142.239],
  ["M9", 226.081, 144.088],
  ["M9", 226.081, 145.937],
  ["M9", 226.081, 147.786],
  ["M9", 32.746, 173.710],
  ["M9", 32.746, 175.710],
  ["M9", 32.746, 177.710],
  ["M9", 32.746, 179.710],
  ["M9", 32.746, 181.710],
  ["M9", 32.746, 183.710],
  ["M9", 32.746, 185.710],
  ["M9", 32.746, 187.710],
  ["M9", 26.079, 173.710],
  ["M9", 26.079, 175.710],
  ["M9", 26.079, 177.710],
  ["M9", 26.079, 179.710],
  ["M9", 26.079, 181.710],
  ["M9", 26.079, 183.710],
  ["M9", 26.079, 185.710],
  ["M9", 26.079, 187.710],
  ["M9", 112.750, 173.710],
  ["M9", 112.750, 175.710],
  ["M9", 112.750, 177.710],
  ["M9", 112.750, 179.710],
  ["M9", 112.750, 181.710],
  ["M9", 112.750, 183.710],
  ["M9", 112.750, 185.710],
  ["M9", 112.750, 187.710],
  ["M9", 106.083, 173.710],
  ["M9", 106.083, 175.710],
  ["M9", 106.083, 177.710],
  ["M9", 106.083, 179.710],
  ["M9", 106.083, 181.710],
  ["M9", 106.083, 183.710],
  ["M9", 106.083, 185.710],
  ["M9", 106.083, 187.710],
  ["M9", 192.746, 173.710],
  ["M9", 192.746, 175.710],
  ["M9", 192.746, 177.710],
  ["M9", 192.746, 179.710],
  ["M9", 192.746, 181.710],
  ["M9", 192.746, 183.710],
  ["M9", 192.746, 185.710],
  ["M9", 192.746, 187.710],
  ["M9", 186.079, 173.710],
  ["M9", 186.079, 175.710],
  ["M9", 186.079, 177.710],
  ["M9", 186.079, 179.710],
  ["M9", 186.079, 181.710],
  ["M9", 186.079, 183.710],
  ["M9", 186.079, 185.710],
  ["M9", 186.079, 187.710],
  ["M9", 272.750, 173.710],
  ["M9", 272.750, 175.710],
  ["M9", 272.750, 177.710],
  ["M9", 272.750, 179.710],
  ["M9", 272.750, 181.710],
  ["M9", 272.750, 183.710],
  ["M9", 272.750, 185.710],
  ["M9", 272.750, 187.710],
  ["M9", 266.083, 173.710],
  ["M9", 266.083, 175.710],
  ["M9", 266.083, 177.710],
  ["M9", 266.083, 179.710],
  ["M9", 266.083, 181.710],
  ["M9", 266.083, 183.710],
  ["M9", 266.083, 185.710],
  ["M9", 266.083, 187.710],
]
VSS = [
  ["M9", 69.414, 13.710],
  ["M9", 69.414, 15.710],
  ["M9", 69.414, 17.710],
  ["M9", 69.414, 19.710],
  ["M9", 69.414, 21.710],
  ["M9", 69.414, 23.710],
  ["M9", 69.414, 25.710],
  ["M9", 69.414, 27.710],
  ["M9", 62.747, 13.710],
  ["M9", 62.747, 15.710],
  ["M9", 62.747, 17.710],
  ["M9", 62.747, 19.710],
  ["M9", 62.747, 21.710],
  ["M9", 62.747, 23.710],
  ["M9", 62.747, 25.710],
  ["M9", 62.747, 27.710],
  ["M9", 149.418, 13.710],
  ["M9", 149.418, 15.710],
  ["M9", 149.418, 17.710],
  ["M9", 149.418, 19.710],
  ["M9", 149.418, 21.710],
  ["M9", 149.418, 23.710],
  ["M9", 149.418, 25.710],
  ["M9", 149.418, 27.710],
  ["M9", 229.414, 13.710],
  ["M9", 229.414, 15.710],
  ["M9", 229.414, 17.710],
  ["M9", 229.414, 19.710],
  ["M9", 229.414, 21.710],
  ["M9", 229.414, 23.710],
  ["M9", 229.414, 25.710],
  ["M9", 229.414, 27.710],
  ["M9", 222.747, 13.710],
  ["M9", 222.747, 15.710],
  ["M9", 222.747, 17.710],
  ["M9", 222.747, 19.710],
  ["M9", 222.747, 21.710],
  ["M9", 222.747, 23.710],
  ["M9", 222.747, 25.710],
  ["M9", 222.747, 27.710],
  ["M9", 29.412, 53.634],
  ["M9", 29.412, 55.483],
  ["M9", 29.412, 57.332],
  ["M9", 29.412, 59.181],
  ["M9", 29.412, 61.029],
  ["M9", 29.412, 62.878],
  ["M9", 29.412, 64.727],
  ["M9", 29.412, 66.576],
  ["M9", 22.745, 53.634],
  ["M9", 22.745, 55.483],
  ["M9", 22.745, 57.332],
  ["M9", 22.745, 59.181],
  ["M9", 22.745, 61.029],
  ["M9", 22.745, 62.878],
  ["M9", 22.745, 64.727],
  ["M9", 22.745, 66.576],
  ["M9", 29.412, 68.513],
  ["M9", 29.412, 68.539],
  ["M9", 29.412, 68.566],
  ["M9", 29.412, 68.592],
  ["M9", 29.412, 68.618],
  ["M9", 29.412, 68.644],
  ["M9", 29.412, 68.671],
  ["M9", 29.412, 68.697],
  ["M9", 22.745, 68.513],
  ["M9", 22.745, 68.539],
  ["M9", 22.745, 68.566],
  ["M9", 22.745, 68.592],
  ["M9", 22.745, 68.618],
  ["M9", 22.745, 68.644],
  ["M9", 22.745, 68.671],
  ["M9", 22.745, 68.697],
  ["M9", 29.412, 67.562],
  ["M9", 29.412, 67.688],
  ["M9", 29.412, 67.812],
  ["M9", 29.412, 67.938],
  ["M9", 29.412, 68.062],
  ["M9", 29.412, 68.188],
  ["M9", 29.412, 68.312],
  ["M9", 29.412, 68.438],
  ["M9", 22.745, 67.562],
  ["M9", 22.745, 67.688],
  ["M9", 22.745, 67.812],
  ["M9", 22.745, 67.938],
  ["M9", 22.745, 68.062],
  ["M9", 22.745, 68.188],
  ["M9", 22.745, 68.312],
  ["M9", 22.745, 68.438],
  ["M9", 109.416, 53.634],
  ["M9", 109.416, 55.483],
  ["M9", 109.416, 57.332],
  ["M9", 109.416, 59.181],
  ["M9", 109.416, 61.029],
  ["M9", 109.416, 62.878],
  ["M9", 109.416, 64.727],
  ["M9", 109.416, 66.576],
  ["M9", 102.749, 53.634],
  ["M9", 102.749, 55.483],
  ["M9", 102.749, 57.332],
  ["M9", 102.749, 59.181],
  ["M9", 102.749, 61.029],
  ["M9", 102.749, 62.878],
  ["M9", 102.749, 64.727],
  ["M9", 102.749, 66.576],
  ["M9", 109.416, 68.513],
  ["M9", 109.416, 68.539],
  ["M9", 109.416, 68.566],
  ["M9", 109.416, 68.592],
  ["M9", 109.416, 68.618],
  ["M9", 109.416, 68.644],
  ["M9", 109.416, 68.671],
  ["M9", 109.416, 68.697],
  ["M9", 102.749, 68.513],
  ["M9", 102.749, 68.539],
  ["M9", 102.749, 68.566],
  ["M9", 102.749, 68.592],
  ["M9", 102.749, 68.618],
  ["M9", 102.749, 68.644],
  ["M9", 102.749, 68.671],
  ["M9", 102.749, 68.697],
  ["M9", 109.416, 67.562],
  ["M9", 109.416, 67.688],
  ["M9", 109.416, 67.812],
  ["M9", 109.416, 67.938],
  ["M9", 109.416, 68.062],
  ["M9", 109.416, 68.188],
  ["M9", 109.416, 68.312],
  ["M9", 109.416, 68.438],
  ["M9", 102.749, 67.562],
  ["M9", 102.749, 67.688],
  ["M9", 102.749, 67.812],
  ["M9", 102.749, 67.938],
  ["M9", 102.749, 68.062],
  ["M9", 102.749, 68.188],
  ["M9", 102.749, 68.312],
  ["M9", 102.749, 68.438],
  ["M9", 189.412, 53.634],
  ["M9", 189.412, 55.483],
  ["M9", 189.412, 57.332],
  ["M9", 189.412, 59.181],
  ["M9", 189.412, 61.029],
  ["M9", 189.412, 62.878],
  ["M9", 189.412, 64.727],
  ["M9", 189.412, 66.576],
  ["M9", 182.745, 53.634],
  ["M9", 182.745, 55.483],
  ["M9", 182.745, 57.332],
  ["M9", 182.745, 59.181],
  ["M9", 182.745, 61.029],
  ["M9", 182.745, 62.878],
  ["M9", 182.745, 64.727],
  ["M9", 182.745, 66.576],
  ["M9", 189.420, 68.513],
  ["M9", 189.420, 68.539],
  ["M9", 189.420, 68.566],
  ["M9", 189.420, 68.592],
  ["M9", 189.420, 68.618],
  ["M9", 189.420, 68.644],
  ["M9", 189.420, 68.671],
  ["M9", 189.420, 68.697],
  ["M9", 182.753, 68.513],
  ["M9", 182.753, 68.539],
  ["M9", 182.753, 68.566],
  ["M9", 182.753, 68.592],
  ["M9", 182.753, 68.618],
  ["M9", 182.753, 68.644],
  ["M9", 182.753, 68.671],
  ["M9", 182.753, 68.697],
  ["M9", 182.749, 67.562],
  ["M9", 182.749, 67.688],
  ["M9", 182.749, 67.812],
  ["M9", 182.749, 67.938],
  ["M9", 182.749, 68.062],
  ["M9", 182.749, 68.188],
  ["M9", 182.749, 68.312],
  ["M9", 182.749, 68.438],
  ["M9", 269.416, 53.634],
  ["M9", 269.416, 55.483],
  ["M9", 269.416, 57.332],
  ["M9", 269.416, 59.181],
  ["M9", 269.416, 61.029],
  ["M9", 269.416, 62.878],
  ["M9", 269.416, 64.727],
  ["M9", 269.416, 66.576],
  ["M9", 262.749, 53.634],
  ["M9", 262.749, 55.483],
  ["M9", 262.749, 57.332],
  ["M9", 262.749, 59.181],
  ["M9", 262.749, 61.029],
  ["M9", 262.749, 62.878],
  ["M9", 262.749, 64.727],
  ["M9", 262.749, 66.576],
  ["M9", 269.424, 68.513],
  ["M9", 269.424, 68.539],
  ["M9", 269.424, 68.566],
  ["M9", 269.424, 68.592],
  ["M9", 269.424, 68.618],
  ["M9", 269.424, 68.644],
  ["M9", 269.424, 68.671],
  ["M9", 269.424, 68.697],
  ["M9", 262.757, 68.513],
  ["M9", 262.757, 68.539],
  ["M9", 262.757, 68.566],
  ["M9", 262.757, 68.592],
  ["M9", 262.757, 68.618],
  ["M9", 262.757, 68.644],
  ["M9", 262.757, 68.671],
  ["M9", 262.757, 68.697],
  ["M9", 269.420, 67.562],
  ["M9", 269.420, 67.688],
  ["M9", 269.420, 67.812],
  ["M9", 269.420, 67.938],
  ["M9", 269.420, 68.062],
  ["M9", 269.420, 68.188],
  ["M9", 269.420, 68.312],
  ["M9", 269.420, 68.438],
  ["M9", 69.414, 93.710],
  ["M9", 69.414, 95.710],
  ["M9", 69.414, 97.710],
  ["M9", 69.414, 99.710],
  ["M9", 69.414, 101.710],
  ["M9", 69.414, 103.710],
  ["M9", 69.414, 105.710],
  ["M9", 69.414, 107.710],
  ["M9", 62.747, 93.710],
  ["M9", 62.747, 95.710],
  ["M9", 62.747, 97.710],
  ["M9", 62.747, 99.710],
  ["M9", 62.747, 101.710],
  ["M9", 62.747, 103.710],
  ["M9", 62.747, 105.710],
  ["M9", 62.747, 107.710],
  ["M9", 149.418, 93.710],
  ["M9", 149.418, 95.710],
  ["M9", 149.418, 97.710],
  ["M9", 149.418, 99.710],
  ["M9", 149.418, 101.710],
  ["M9", 149.418, 103.710],
  ["M9", 149.418, 105.710],
  ["M9", 149.418, 107.710],
  ["M9", 142.751, 93.710],
  ["M9", 142.751, 95.710],
  ["M9", 142.751, 97.710],
  ["M9", 142.751, 99.710],
  ["M9", 142.751, 101.710],
  ["M9", 142.751, 103.710],
  ["M9", 142.751, 105.710],
  ["M9", 142.751, 107.710],
  ["M9", 229.422, 93.710],
  ["M9", 229.422, 95.710],
  ["M9", 229.422, 97.710],
  ["M9", 229.422, 99.710],
  ["M9", 229.422, 101.710],
  ["M9", 229.422, 103.710],
  ["M9", 229.422, 105.710],
  ["M9", 229.422, 107.710],
  ["M9", 222.755, 93.710],
  ["M9", 222.755, 95.710],
  ["M9", 222.755, 97.710],
  ["M9", 222.755, 99.710],
  ["M9", 222.755, 101.710],
  ["M9", 222.755, 103.710],
  ["M9", 222.755, 105.710],
  ["M9", 222.755, 107.710],
  ["M9", 29.412, 134.844],
  ["M9", 29.412, 136.693],
  ["M9", 29.412, 138.542],
  ["M9", 29.412, 140.391],
  ["M9", 29.412, 142.239],
  ["M9", 29.412, 144.088],
  ["M9", 29.412, 145.937],
  ["M9", 29.412, 147.786],
  ["M9", 22.745, 134.844],
  ["M9", 22.745, 136.693],
  ["M9", 22.745, 138.542],
  ["M9", 22.745, 140.391],
  ["M9", 22.745, 142.239],
  ["M9", 22.745, 144.088],
  ["M9", 22.745, 145.937],
  ["M9", 22.745, 147.786],
  ["M9", 29.412, 132.723],
  ["M9", 29.412, 132.749],
  ["M9", 29.412, 132.776],
  ["M9", 29.412, 132.802],
  ["M9", 29.412, 132.828],
  ["M9", 29.412, 132.854],
  ["M9", 29.412, 132.881],
  ["M9", 29.412, 132.907],
  ["M9", 22.745, 132.723],
  ["M9", 22.745, 132.749],
  ["M9", 22.745, 132.776],
  ["M9", 22.745, 132.802],
  ["M9", 22.745, 132.828],
  ["M9", 22.745, 132.854],
  ["M9", 22.745, 132.881],
  ["M9", 22.745, 132.907],
  ["M9", 29.412, 132.982],
  ["M9", 29.412, 133.107],
  ["M9", 29.412, 133.232],
  ["M9", 29.412, 133.357],
  ["M9", 29.412, 133.482],
  ["M9", 29.412, 133.607],
  ["M9", 29.412, 133.732],
  ["M9", 29.412, 133.857],
  ["M9", 22.745, 132.982],
  ["M9", 22.745, 133.107],
  ["M9", 22.745, 133.232],
  ["M9", 22.745, 133.357],
  ["M9", 22.745, 133.482],
  ["M9", 22.745, 133.607],
  ["M9", 22.745, 133.732],
  ["M9", 22.745, 133.857],
  ["M9", 109.416, 134.844],
  ["M9", 109.416, 136.693],
  ["M9", 109.416, 138.542],
  ["M9", 109.416, 140.391],
  ["M9", 109.416, 142.239],
  ["M9", 109.416, 144.088],
  ["M9", 109.416, 145.937],
  ["M9", 109.416, 147.786],
  ["M9", 102.749, 134.844],
  ["M9", 102.749, 136.693],
  ["M9", 102.749, 138.542],
  ["M9", 102.749, 140.391],
  ["M9", 102.749, 142.239],
  ["M9", 102.749, 144.088],
  ["M9", 102.749, 145.937],
  ["M9", 102.749, 147.786],
  ["M9", 109.416, 132.723],
  ["M9", 109.416, 132.749],
  ["M9", 109.416, 132.776],
  ["M9", 109.416, 132.802],
  ["M9", 109.416, 132.828],
  ["M9", 109.416, 132.854],
  ["M9", 109.416, 132.881],
  ["M9", 109.416, 132.907],
  ["M9", 102.749, 132.723],
  ["M9", 102.749, 132.749],
  ["M9", 102.749, 132.776],
  ["M9", 102.749, 132.802],
  ["M9", 102.749, 132.828],
  ["M9", 102.749, 132.854],
  ["M9", 102.749, 132.881],
  ["M9", 102.749, 132.907],
  ["M9", 109.416, 132.982],
  ["M9", 109.416, 133.107],
  ["M9", 109.416, 133.232],
  ["M9", 109.416, 133.357],
  ["M9", 109.416, 133.482],
  ["M9", 109.416, 133.607],
  ["M9", 109.416, 133.732],
  ["M9", 109.416, 133.857],
  ["M9", 102.749, 132.982],
  ["M9", 102.749, 133.107],
  ["M9", 102.749, 133.232],
  ["M9", 102.749, 133.357],
  ["M9", 102.749, 133.482],
  ["M9", 102.749, 133.607],
  ["M9", 102.749, 133.732],
  ["M9", 102.749, 133.857],
  ["M9", 189.412, 134.844],
  ["M9", 189.412, 136.693],
  ["M9", 189.412, 138.542],
  ["M9", 189.412, 140.391],
  ["M9", 189.412, 142.239],
  ["M9", 189.412, 144.088],
  ["M9", 189.412, 145.937],
  ["M9", 189.412, 147.786],
  ["M9", 182.745, 134.844],
  ["M9", 182.745, 136.693],
  ["M9", 182.745, 138.542],
  ["M9", 182.745, 140.391],
  ["M9", 182.745, 142.239],
  ["M9", 182.745, 144.088],
  ["M9", 182.745, 145.937],
  ["M9", 182.745, 147.786],
  ["M9", 189.420, 132.723],
  ["M9", 189.420, 132.749],
  ["M9", 189.420, 132.776],
  ["M9", 189.420, 132.802],
  ["M9", 189.420, 132.828],
  ["M9", 189.420, 132.854],
  ["M9", 189.420, 132.881],
  ["M9", 189.420, 132.907],
  ["M9", 182.753, 132.723],
  ["M9", 182.753, 132.749],
  ["M9", 182.753, 132.776],
  ["M9", 182.753, 132.802],
  ["M9", 182.753, 132.828],
  ["M9", 182.753, 132.854],
  ["M9", 182.753, 132.881],
  ["M9", 182.753, 132.907],
  ["M9", 182.749, 132.982],
  ["M9", 182.749, 133.107],
  ["M9", 182.749, 133.232],
  ["M9", 182.749, 133.357],
  ["M9", 182.749, 133.482],
  ["M9", 182.749, 133.607],
  ["M9", 182.749, 133.732],
  ["M9", 182.749, 133.857],
  ["M9", 269.416, 134.844],
  ["M9", 269.416, 136.693],
  ["M9", 269.416, 138.542],
  ["M9", 269.416, 140.391],
  ["M9", 269.416, 142.239],
  ["M9", 269.416, 144.088],
  ["M9", 269.416, 145.937],
  ["M9", 269.416, 147.786],
  ["M9", 262.749, 134.844],
  ["M9", 262.749, 136.693],
  ["M9", 262.749, 138.542],
  ["M9", 262.749, 140.391],
  ["M9", 262.749, 142.239],
  ["M9", 262.749, 144.088],
  ["M9", 262.749, 145.937],
  ["M9", 262.749, 147.786],
  ["M9", 269.424, 132.723],
  ["M9", 269.424, 132.749],
  ["M9", 269.424, 132.776],
  ["M9", 269.424, 132.802],
  ["M9", 269.424, 132.828],
  ["M9", 269.424, 132.854],
  ["M9", 269.424, 132.881],
  ["M9", 269.424, 132.907],
  ["M9", 262.757, 132.723],
  ["M9", 262.757, 132.749],
  ["M9", 262.757, 132.776],
  ["M9", 262.757, 132.802],
  ["M9", 262.757, 132.828],
  ["M9", 262.757, 132.854],
  ["M9", 262.757, 132.881],
  ["M9", 262.757, 132.907],
  ["M9", 269.420, 132.982],
  ["M9", 269.420, 133.107],
  ["M9", 269.420, 133.232],
  ["M9", 269.420, 133.357],
  ["M9", 269.420, 133.482],
  ["M9", 269.420, 133.607],
  ["M9", 269.420, 133.732],
  ["M9", 269.420, 133.857],
  ["M9", 69.414, 173.710],
  ["M9", 69.414, 175.710],
  ["M9", 69.414, 177.710],
  ["M9", 69.414, 179.710],
  ["M9", 69.414, 181.710],
  ["M9", 69.414, 183.710],
  ["M9", 69.414, 185.710],
  ["M9", 69.414, 187.710],
  ["M9", 62.747, 173.710],
  ["M9", 62.747, 175.710],
  ["M9", 62.747, 177.710],
  ["M9", 62.747, 179.710],
  ["M9", 62.747, 181.710],
  ["M9", 62.747, 183.710],
  ["M9", 62.747, 185.710],
  ["M9", 62.747, 187.710],
  ["M9", 149.418, 173.710],
  ["M9", 149.418, 175.710],
  ["M9", 149.418, 177.710],
  ["M9", 149.418, 179.710],
  ["M9", 149.418, 181.710],
  ["M9", 149.418, 183.710],
  ["M9", 149.418, 185.710],
  ["M9", 149.418, 187.710],
  ["M9", 229.414, 173.710],
  ["M9", 229.414, 175.710],
  ["M9", 229.414, 177.710],
  ["M9", 229.414, 179.710],
  ["M9", 229.414, 181.710],
  ["M9", 229.414, 183.710],
  ["M9", 229.414, 185.710],
  ["M9", 229.414, 187.710],
  ["M9", 222.747, 173.710],
  ["M9", 222.747, 175.710],
  ["M9", 222.747, 177.710],
  ["M9", 222.747, 179.710],
  ["M9", 222.747, 181.710],
  ["M9", 222.747, 183.710],
  ["M9", 222.747, 185.710],
  ["M9", 222.747, 187.710],
]
