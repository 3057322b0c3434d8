# bumps on M9, each rail on a 40 um pitch with 16 um pads, several feed points on the straps under each pad;
# written by scripts/bump_sources.py from the derivative's grid stage bump table and routed straps
[power]
sources.VDD = [
  ["M9", 16.392, 4.630],
  ["M9", 16.392, 8.630],
  ["M9", 16.392, 12.630],
  ["M9", 16.392, 16.630],
  ["M9", 8.392, 4.630],
  ["M9", 8.392, 8.630],
  ["M9", 8.392, 12.630],
  ["M9", 8.392, 16.630],
  ["M9", 16.392, 44.630],
  ["M9", 16.392, 48.630],
  ["M9", 16.392, 52.630],
  ["M9", 16.392, 56.630],
  ["M9", 8.392, 44.630],
  ["M9", 8.392, 48.630],
  ["M9", 8.392, 52.630],
  ["M9", 8.392, 56.630],
  ["M9", 16.392, 84.630],
  ["M9", 16.392, 88.630],
  ["M9", 16.392, 92.630],
  ["M9", 16.392, 96.630],
  ["M9", 8.392, 84.630],
  ["M9", 8.392, 88.630],
  ["M9", 8.392, 92.630],
  ["M9", 8.392, 96.630],
  ["M9", 16.392, 124.630],
  ["M9", 16.392, 128.630],
  ["M9", 16.392, 132.630],
  ["M9", 16.392, 136.630],
  ["M9", 8.392, 124.630],
  ["M9", 8.392, 128.630],
  ["M9", 8.392, 132.630],
  ["M9", 8.392, 136.630],
  ["M9", 16.392, 164.630],
  ["M9", 16.392, 168.630],
  ["M9", 16.392, 172.630],
  ["M9", 16.392, 176.630],
  ["M9", 8.392, 164.630],
  ["M9", 8.392, 168.630],
  ["M9", 8.392, 172.630],
  ["M9", 8.392, 176.630],
  ["M9", 16.392, 204.630],
  ["M9", 16.392, 208.630],
  ["M9", 16.392, 212.630],
  ["M9", 16.392, 216.630],
  ["M9", 8.392, 204.630],
  ["M9", 8.392, 208.630],
  ["M9", 8.392, 212.630],
  ["M9", 8.392, 216.630],
  ["M9", 16.392, 244.630],
  ["M9", 16.392, 248.630],
  ["M9", 16.392, 252.630],
  ["M9", 16.392, 256.630],
  ["M9", 8.392, 244.630],
  ["M9", 8.392, 248.630],
  ["M9", 8.392, 252.630],
  ["M9", 8.392, 256.630],
  ["M9", 16.392, 284.630],
  ["M9", 16.392, 288.630],
  ["M9", 16.392, 292.630],
  ["M9", 16.392, 296.630],
  ["M9", 8.392, 284.630],
  ["M9", 8.392, 288.630],
  ["M9", 8.392, 292.630],
  ["M9", 8.392, 296.630],
  ["M9", 16.392, 324.630],
  ["M9", 16.392, 328.630],
  ["M9", 16.392, 332.630],
  ["M9", 16.392, 336.630],
  ["M9", 8.392, 324.630],
  ["M9", 8.392, 328.630],
  ["M9", 8.392, 332.630],
  ["M9", 8.392, 336.630],
  ["M9", 56.392, 4.630],
  ["M9", 56.392, 8.630],
  ["M9", 56.392, 12.630],
  ["M9", 56.392, 16.630],
  ["M9", 48.392, 4.630],
  ["M9", 48.392, 8.630],
  ["M9", 48.392, 12.630],
  ["M9", 48.392, 16.630],
  ["M9", 56.392, 44.630],
  ["M9", 56.392, 48.630],
  ["M9", 56.392, 52.630],
  ["M9", 56.392, 56.630],
  ["M9", 48.392, 44.630],
  ["M9", 48.392, 48.630],
  ["M9", 48.392, 52.630],
  ["M9", 48.392, 56.630],
  ["M9", 56.392, 84.630],
  ["M9", 56.392, 88.630],
  ["M9", 56.392, 92.630],
  ["M9", 56.392, 96.630],
  ["M9", 48.392, 84.630],
  ["M9", 48.392, 88.630],
  ["M9", 48.392, 92.630],
  ["M9", 48.392, 96.630],
  ["M9", 56.392, 124.630],
  ["M9", 56.392, 128.630],
  ["M9", 56.392, 132.630],
  ["M9", 56.392, 136.630],
  ["M9", 48.392, 124.630],
  ["M9", 48.392, 128.630],
  ["M9", 48.392, 132.630],
  ["M9", 48.392, 136.630],
  ["M9", 56.392, 164.630],
  ["M9", 56.392, 168.630],
  ["M9", 56.392, 172.630],
  ["M9", 56.392, 176.630],
  ["M9", 48.392, 164.630],
  ["M9", 48.392, 168.630],
  ["M9", 48.392, 172.630],
  ["M9", 48.392, 176.630],
  ["M9", 56.392, 204.630],
  ["M9", 56.392, 208.630],
  ["M9", 56.392, 212.630],
  ["M9", 56.392, 216.630],
  ["M9", 48.392, 204.630],
  ["M9", 48.392, 208.630],
  ["M9", 48.392, 212.630],
  ["M9", 48.392, 216.630],
  ["M9", 56.392, 244.630],
  ["M9", 56.392, 248.630],
  ["M9", 56.392, 252.630],
  ["M9", 56.392, 256.630],
  ["M9", 48.392, 244.630],
  ["M9", 48.392, 248.630],
  ["M9", 48.392, 252.630],
  ["M9", 48.392, 256.630],
  ["M9", 56.392, 284.630],
  ["M9", 56.392, 288.630],
  ["M9", 56.392, 292.630],
  ["M9", 56.392, 296.630],
  ["M9", 48.392, 284.630],
  ["M9", 48.392, 288.630],
  ["M9", 48.392, 292.630],
  ["M9", 48.392, 296.630],
  ["M9", 56.392, 324.630],
  ["M9", 56.392, 328.630],
  ["M9", 56.392, 332.630],
  ["M9", 56.392, 336.630],
  ["M9", 48.392, 324.630],
  ["M9", 48.392, 328.630],
  ["M9", 48.392, 332.630],
  ["M9", 48.392, 336.630],
  ["M9", 96.392, 4.630],
  ["M9", 96.392, 8.630],
  ["M9", 96.392, 12.630],
  ["M9", 96.392, 16.630],
  ["M9", 88.392, 4.630],
  ["M9", 88.392, 8.630],
  ["M9", 88.392, 12.630],
  ["M9", 88.392, 16.630],
  ["M9", 96.392, 44.630],
  ["M9", 96.392, 48.630],
  ["M9", 96.392, 52.630],
  ["M9", 96.392, 56.630],
  ["M9", 88.392, 44.630],
  ["M9", 88.392, 48.630],
  ["M9", 88.392, 52.630],
  ["M9", 88.392, 56.630],
  ["M9", 96.392, 84.630],
  ["M9", 96.392, 88.630],
  ["M9", 96.392, 92.630],
  ["M9", 96.392, 96.630],
  ["M9", 88.392, 84.630],
  ["M9", 88.392, 88.630],
  ["M9", 88.392, 92.630],
  ["M9", 88.392, 96.630],
  ["M9", 96.392, 124.630],
  ["M9", 96.392, 128.630],
  ["M9", 96.392, 132.630],
  ["M9", 96.392, 136.630],
  ["M9", 88.392, 124.630],
  ["M9", 88.392, 128.630],
  ["M9", 88.392, 132.630],
  ["M9", 88.392, 136.630],
  ["M9", 96.392, 164.630],
  ["M9", 96.392, 168.630],
  ["M9", 96.392, 172.630],
  ["M9", 96.392, 176.630],
  ["M9", 88.392, 164.630],
  ["M9", 88.392, 168.630],
  ["M9", 88.392, 172.630],
  ["M9", 88.392, 176.630],
  ["M9", 96.392, 204.630],
  ["M9", 96.392, 208.630],
  ["M9", 96.392, 212.630],
  ["M9", 96.392, 216.630],
  ["M9", 88.392, 204.630],
  ["M9", 88.392, 208.630],
  ["M9", 88.392, 212.630],
  ["M9", 88.392, 216.630],
  ["M9", 96.392, 244.630],
  ["M9", 96.392, 248.630],
  ["M9", 96.392, 252.630],
  ["M9", 96.392, 256.630],
  ["M9", 88.392, 244.630],
  ["M9", 88.392, 248.630],
  ["M9", 88.392, 252.630],
  ["M9", 88.392, 256.630],
  ["M9", 96.392, 284.630],
  ["M9", 96.392, 288.630],
  ["M9", 96.392, 292.630],
  ["M9", 96.392, 296.630],
  ["M9", 88.392, 284.630],
  ["M9", 88.392, 288.630],
  ["M9", 88.392, 292.630],
  ["M9", 88.392, 296.630],
  ["M9", 96.392, 324.630],
  ["M9", 96.392, 328.630],
  ["M9", 96.392, 332.630],
  ["M9", 96.392, 336.630],
  ["M9", 88.392, 324.630],
  ["M9", 88.392, 328.630],
  ["M9", 88.392, 332.630],
  ["M9", 88.392, 336.630],
  ["M9", 136.392, 4.630],
  ["M9", 136.392, 8.630],
  ["M9", 136.392, 12.630],
  ["M9", 136.392, 16.630],
  ["M9", 128.392, 4.630],
  ["M9", 128.392, 8.630],
  ["M9", 128.392, 12.630],
  ["M9", 128.392, 16.630],
  ["M9", 136.392, 44.630],
  ["M9", 136.392, 48.630],
  ["M9", 136.392, 52.630],
  ["M9", 136.392, 56.630],
  ["M9", 128.392, 44.630],
  ["M9", 128.392, 48.630],
  ["M9", 128.392, 52.630],
  ["M9", 128.392, 56.630],
  ["M9", 136.392, 84.630],
  ["M9", 136.392, 88.630],
  ["M9", 136.392, 92.630],
  ["M9", 136.392, 96.630],
  ["M9", 128.392, 84.630],
  ["M9", 128.392, 88.630],
  ["M9", 128.392, 92.630],
  ["M9", 128.392, 96.630],
  ["M9", 136.392, 124.630],
  ["M9", 136.392, 128.630],
  ["M9", 136.392, 132.630],
  ["M9", 136.392, 136.630],
  ["M9", 128.392, 124.630],
  ["M9", 128.392, 128.630],
  ["M9", 128.392, 132.630],
  ["M9", 128.392, 136.630],
  ["M9", 136.392, 164.630],
  ["M9", 136.392, 168.630],
  ["M9", 136.392, 172.630],
  ["M9", 136.392, 176.630],
  ["M9", 128.392, 164.630],
  ["M9", 128.392, 168.630],
  ["M9", 128.392, 172.630],
  ["M9", 128.392, 176.630],
  ["M9", 136.392, 204.630],
  ["M9", 136.392, 208.630],
  ["M9", 136.392, 212.630],
  ["M9", 136.392, 216.630],
  ["M9", 128.392, 204.630],
  ["M9", 128.392, 208.630],
  ["M9", 128.392, 212.630],
  ["M9", 128.392, 216.630],
  ["M9", 136.392, 244.630],
  ["M9", 136.392, 248.630],
  ["M9", 136.392, 252.630],
  ["M9", 136.392, 256.630],
  ["M9", 128.392, 244.630],
  ["M9", 128.392, 248.630],
  ["M9", 128.392, 252.630],
  ["M9", 128.392, 256.630],
  ["M9", 136.392, 284.630],
  ["M9", 136.392, 288.630],
  ["M9", 136.392, 292.630],
  ["M9", 136.392, 296.630],
  ["M9", 128.392, 284.630],
  ["M9", 128.392, 288.630],
  ["M9", 128.392, 292.630],
  ["M9", 128.392, 296.630],
  ["M9", 136.392, 324.630],
  ["M9", 136.392, 328.630],
  ["M9", 136.392, 332.630],
  ["M9", 136.392, 336.630],
  ["M9", 128.392, 324.630],
  ["M9", 128.392, 328.630],
  ["M9", 128.392, 332.630],
  ["M9", 128.392, 336.630],
  ["M9", 176.392, 4.630],
  ["M9", 176.392, 8.630],
  ["M9", 176.392, 12.630],
  ["M9", 176.392, 16.630],
  ["M9", 168.392, 4.630],
  ["M9", 168.392, 8.630],
  ["M9", 168.392, 12.630],
  ["M9", 168.392, 16.630],
  ["M9", 176.392, 44.630],
  ["M9", 176.392, 48.630],
  ["M9", 176.392, 52.630],
  ["M9", 176.392, 56.630],
  ["M9", 168.392, 44.630],
  ["M9", 168.392, 48.630],
  ["M9", 168.392, 52.630],
  ["M9", 168.392, 56.630],
  ["M9", 176.392, 84.630],
  ["M9", 176.392, 88.630],
  ["M9", 176.392, 92.630],
  ["M9", 176.392, 96.630],
  ["M9", 168.392, 84.630],
  ["M9", 168.392, 88.630],
  ["M9", 168.392, 92.630],
  ["M9", 168.392, 96.630],
  ["M9", 176.392, 124.630],
  ["M9", 176.392, 128.630],
  ["M9", 176.392, 132.630],
  ["M9", 176.392, 136.630],
  ["M9", 168.392, 124.630],
  ["M9", 168.392, 128.630],
  ["M9", 168.392, 132.630],
  ["M9", 168.392, 136.630],
  ["M9", 176.392, 164.630],
  ["M9", 176.392, 168.630],
  ["M9", 176.392, 172.630],
  ["M9", 176.392, 176.630],
  ["M9", 168.392, 164.630],
  ["M9", 168.392, 168.630],
  ["M9", 168.392, 172.630],
  ["M9", 168.392, 176.630],
  ["M9", 176.392, 204.630],
  ["M9", 176.392, 208.630],
  ["M9", 176.392, 212.630],
  ["M9", 176.392, 216.630],
  ["M9", 168.392, 204.630],
  ["M9", 168.392, 208.630],
  ["M9", 168.392, 212.630],
  ["M9", 168.392, 216.630],
  ["M9", 176.392, 244.630],
  ["M9", 176.392, 248.630],
  ["M9", 176.392, 252.630],
  ["M9", 176.392, 256.630],
  ["M9", 168.392, 244.630],
  ["M9", 168.392, 248.630],
  ["M9", 168.392, 252.630],
  ["M9", 168.392, 256.630],
  ["M9", 176.392, 284.630],
  ["M9", 176.392, 288.630],
  ["M9", 176.392, 292.630],
  ["M9", 176.392, 296.630],
  ["M9", 168.392, 284.630],
  ["M9", 168.392, 288.630],
  ["M9", 168.392, 292.630],
  ["M9", 168.392, 296.630],
  ["M9", 176.392, 324.630],
  ["M9", 176.392, 328.630],
  ["M9", 176.392, 332.630],
  ["M9", 176.392, 336.630],
  ["M9", 168.392, 324.630],
  ["M9", 168.392, 328.630],
  ["M9", 168.392, 332.630],
  ["M9", 168.392, 336.630],
  ["M9", 216.392, 4.630],
  ["M9", 216.392, 8.630],
  ["M9", 216.392, 12.630],
  ["M9", 216.392, 16.630],
  ["M9", 208.392, 4.630],
  ["M9", 208.392, 8.630],
  ["M9", 208.392, 12.630],
  ["M9", 208.392, 16.630],
  ["M9", 216.392, 44.630],
  ["M9", 216.392, 48.630],
  ["M9", 216.392, 52.630],
  ["M9", 216.392, 56.630],
  ["M9", 208.392, 44.630],
  ["M9", 208.392, 48.630],
  ["M9", 208.392, 52.630],
  ["M9", 208.392, 56.630],
  ["M9", 216.392, 84.630],
  ["M9", 216.392, 88.630],
  ["M9", 216.392, 92.630],
  ["M9", 216.392, 96.630],
  ["M9", 208.392, 84.630],
  ["M9", 208.392, 88.630],
  ["M9", 208.392, 92.630],
  ["M9", 208.392, 96.630],
  ["M9", 216.392, 124.630],
  ["M9", 216.392, 128.630],
  ["M9", 216.392, 132.630],
  ["M9", 216.392, 136.630],
  ["M9", 208.392, 124.630],
  ["M9", 208.392, 128.630],
  ["M9", 208.392, 132.630],
  ["M9", 208.392, 136.630],
  ["M9", 216.392, 164.630],
  ["M9", 216.392, 168.630],
  ["M9", 216.392, 172.630],
  ["M9", 216.392, 176.630],
  ["M9", 208.392, 164.630],
  ["M9", 208.392, 168.630],
  ["M9", 208.392, 172.630],
  ["M9", 208.392, 176.630],
  ["M9", 216.392, 204.630],
  ["M9", 216.392, 208.630],
  ["M9", 216.392, 212.630],
  ["M9", 216.392, 216.630],
  ["M9", 208.392, 204.630],
  ["M9", 208.392, 208.630],
  ["M9", 208.392, 212.630],
  ["M9", 208.392, 216.630],
  ["M9", 216.392, 244.630],
  ["M9", 216.392, 248.630],
  ["M9", 216.392, 252.630],
  ["M9", 216.392, 256.630],
  ["M9", 208.392, 244.630],
  ["M9", 208.392, 248.630],
  ["M9", 208.392, 252.630],
  ["M9", 208.392, 256.630],
  ["M9", 216.392, 284.630],
  ["M9", 216.392, 288.630],
  ["M9", 216.392, 292.630],
  ["M9", 216.392, 296.630],
  ["M9", 208.392, 284.630],
  ["M9", 208.392, 288.630],
  ["M9", 208.392, 292.630],
  ["M9", 208.392, 296.630],
  ["M9", 216.392, 324.630],
  ["M9", 216.392, 328.630],
  ["M9", 216.392, 332.630],
  ["M9", 216.392, 336.630],
  ["M9", 208.392, 324.630],
  ["M9", 208.392, 328.630],
  ["M9", 208.392, 332.630],
  ["M9", 208.392, 336.630],
  ["M9", 256.392, 4.630],
  ["M9", 256.392, 8.630],
  ["M9", 256.392, 12.630],
  ["M9", 256.392, 16.630],
  ["M9", 248.392, 4.630],
  ["M9", 248.392, 8.630],
  ["M9", 248.392, 12.630],
  ["M9", 248.392, 16.630],
  ["M9", 256.392, 44.630],
  ["M9", 256.392, 48.630],
  ["M9", 256.392, 52.630],
  ["M9", 256.392, 56.630],
  ["M9", 248.392, 44.630],
  ["M9", 248.392, 48.630],
  ["M9", 248.392, 52.630],
  ["M9", 248.392, 56.630],
  ["M9", 256.392, 84.630],
  ["M9", 256.392, 88.630],
  ["M9", 256.392, 92.630],
  ["M9", 256.392, 96.630],
  ["M9", 248.392, 84.630],
  ["M9", 248.392, 88.630],
  ["M9", 248.392, 92.630],
  ["M9", 248.392, 96.630],
  ["M9", 256.392, 124.630],
  ["M9", 256.392, 128.630],
  ["M9", 256.392, 132.630],
  ["M9", 256.392, 136.630],
  ["M9", 248.392, 124.630],
  ["M9", 248.392, 128.630],
  ["M9", 248.392, 132.630],
  ["M9", 248.392, 136.630],
  ["M9", 256.392, 164.630],
  ["M9", 256.392, 168.630],
  ["M9", 256.392, 172.630],
  ["M9", 256.392, 176.630],
  ["M9", 248.392, 164.630],
  ["M9", 248.392, 168.630],
  ["M9", 248.392, 172.630],
  ["M9", 248.392, 176.630],
  ["M9", 256.392, 204.630],
  ["M9", 256.392, 208.630],
  ["M9", 256.392, 212.630],
  ["M9", 256.392, 216.630],
  ["M9", 248.392, 204.630],
  ["M9", 248.392, 208.630],
  ["M9", 248.392, 212.630],
  ["M9", 248.392, 216.630],
  ["M9", 256.392, 244.630],
  ["M9", 256.392, 248.630],
  ["M9", 256.392, 252.630],
  ["M9", 256.392, 256.630],
  ["M9", 248.392, 244.630],
  ["M9", 248.392, 248.630],
  ["M9", 248.392, 252.630],
  ["M9", 248.392, 256.630],
  ["M9", 256.392, 284.630],
  ["M9", 256.392, 288.630],
  ["M9", 256.392, 292.630],
  ["M9", 256.392, 296.630],
  ["M9", 248.392, 284.630],
  ["M9", 248.392, 288.630],
  ["M9", 248.392, 292.630],
  ["M9", 248.392, 296.630],
  ["M9", 256.392, 324.630],
  ["M9", 256.392, 328.630],
  ["M9", 256.392, 332.630],
  ["M9", 256.392, 336.630],
  ["M9", 248.392, 324.630],
  ["M9", 248.392, 328.630],
  ["M9", 248.392, 332.630],
  ["M9", 248.392, 336.630],
  ["M9", 296.392, 4.630],
  ["M9", 296.392, 8.630],
  ["M9", 296.392, 12.630],
  ["M9", 296.392, 16.630],
  ["M9", 288.392, 4.630],
  ["M9", 288.392, 8.630],
  ["M9", 288.392, 12.630],
  ["M9", 288.392, 16.630],
  ["M9", 296.392, 44.630],
  ["M9", 296.392, 48.630],
  ["M9", 296.392, 52.630],
  ["M9", 296.392, 56.630],
  ["M9", 288.392, 44.630],
  ["M9", 288.392, 48.630],
  ["M9", 288.392, 52.630],
  ["M9", 288.392, 56.630],
  ["M9", 296.392, 84.630],
  ["M9", 296.392, 88.630],
  ["M9", 296.392, 92.630],
  ["M9", 296.392, 96.630],
  ["M9", 288.392, 84.630],
  ["M9", 288.392, 88.630],
  ["M9", 288.392, 92.630],
  ["M9", 288.392, 96.630],
  ["M9", 296.392, 124.630],
  ["M9", 296.392, 128.630],
  ["M9", 296.392, 132.630],
  ["M9", 296.392, 136.630],
  ["M9", 288.392, 124.630],
  ["M9", 288.392, 128.630],
  ["M9", 288.392, 132.630],
  ["M9", 288.392, 136.630],
  ["M9", 296.392, 164.630],
  ["M9", 296.392, 168.630],
  ["M9", 296.392, 172.630],
  ["M9", 296.392, 176.630],
  ["M9", 288.392, 164.630],
  ["M9", 288.392, 168.630],
  ["M9", 288.392, 172.630],
  ["M9", 288.392, 176.630],
  ["M9", 296.392, 204.630],
  ["M9", 296.392, 208.630],
  ["M9", 296.392, 212.630],
  ["M9", 296.392, 216.630],
  ["M9", 288.392, 204.630],
  ["M9", 288.392, 208.630],
  ["M9", 288.392, 212.630],
  ["M9", 288.392, 216.630],
  ["M9", 296.392, 244.630],
  ["M9", 296.392, 248.630],
  ["M9", 296.392, 252.630],
  ["M9", 296.392, 256.630],
  ["M9", 288.392, 244.630],
  ["M9", 288.392, 248.630],
  ["M9", 288.392, 252.630],
  ["M9", 288.392, 256.630],
  ["M9", 296.392, 284.630],
  ["M9", 296.392, 288.630],
  ["M9", 296.392, 292.630],
  ["M9", 296.392, 296.630],
  ["M9", 288.392, 284.630],
  ["M9", 288.392, 288.630],
  ["M9", 288.392, 292.630],
  ["M9", 288.392, 296.630],
  ["M9", 296.392, 324.630],
  ["M9", 296.392, 328.630],
  ["M9", 296.392, 332.630],
  ["M9", 296.392, 336.630],
  ["M9", 288.392, 324.630],
  ["M9", 288.392, 328.630],
  ["M9", 288.392, 332.630],
  ["M9", 288.392, 336.630],
  ["M9", 336.392, 4.630],
  ["M9", 336.392, 8.630],
  ["M9", 336.392, 12.630],
  ["M9", 336.392, 16.630],
  ["M9", 328.392, 4.630],
  ["M9", 328.392, 8.630],
  ["M9", 328.392, 12.630],
  ["M9", 328.392, 16.630],
  ["M9", 336.392, 44.630],
  ["M9", 336.392, 48.630],
  ["M9", 336.392, 52.630],
  ["M9", 336.392, 56.630],
  ["M9", 328.392, 44.630],
  ["M9", 328.392, 48.630],
  ["M9", 328.392, 52.630],
  ["M9", 328.392, 56.630],
  ["M9", 336.392, 84.630],
  ["M9", 336.392, 88.630],
  ["M9", 336.392, 92.630],
  ["M9", 336.392, 96.630],
  ["M9", 328.392, 84.630],
  ["M9", 328.392, 88.630],
  ["M9", 328.392, 92.630],
  ["M9", 328.392, 96.630],
  ["M9", 336.392, 124.630],
  ["M9", 336.392, 128.630],
  ["M9", 336.392, 132.630],
  ["M9", 336.392, 136.630],
  ["M9", 328.392, 124.630],
  ["M9", 328.392, 128.630],
  ["M9", 328.392, 132.630],
  ["M9", 328.392, 136.630],
  ["M9", 336.392, 164.630],
  ["M9", 336.392, 168.630],
  ["M9", 336.392, 172.630],
  ["M9", 336.392, 176.630],
  ["M9", 328.392, 164.630],
  ["M9", 328.392, 168.630],
  ["M9", 328.392, 172.630],
  ["M9", 328.392, 176.630],
  ["M9", 336.392, 204.630],
  ["M9", 336.392, 208.630],
  ["M9", 336.392, 212.630],
  ["M9", 336.392, 216.630],
  ["M9", 328.392, 204.630],
  ["M9", 328.392, 208.630],
  ["M9", 328.392, 212.630],
  ["M9", 328.392, 216.630],
  ["M9", 336.392, 244.630],
  ["M9", 336.392, 248.630],
  ["M9", 336.392, 252.630],
  ["M9", 336.392, 256.630],
  ["M9", 328.392, 244.630],
  ["M9", 328.392, 248.630],
  ["M9", 328.392, 252.630],
  ["M9", 328.392, 256.630],
  ["M9", 336.392, 284.630],
  ["M9", 336.392, 288.630],
  ["M9", 336.392, 292.630],
  ["M9", 336.392, 296.630],
  ["M9", 328.392, 284.630],
  ["M9", 328.392, 288.630],
  ["M9", 328.392, 292.630],
  ["M9", 328.392, 296.630],
  ["M9", 336.392, 324.630],
  ["M9", 336.392, 328.630],
  ["M9", 336.392, 332.630],
  ["M9", 336.392, 336.630],
  ["M9", 328.392, 324.630],
  ["M9", 328.392, 328.630],
  ["M9", 328.392, 332.630],
  ["M9", 328.392, 336.630],
  ["M9", 376.392, 4.630],
  ["M9", 376.392, 8.630],
  ["M9", 376.392, 12.630],
  ["M9", 376.392, 16.630],
  ["M9", 368.392, 4.630],
  ["M9", 368.392, 8.630],
  ["M9", 368.392, 12.630],
  ["M9", 368.392, 16.630],
  ["M9", 376.392, 44.630],
  ["M9", 376.392, 48.630],
  ["M9", 376.392, 52.630],
  ["M9", 376.392, 56.630],
  ["M9", 368.392, 44.630],
  ["M9", 368.392, 48.630],
  ["M9", 368.392, 52.630],
  ["M9", 368.392, 56.630],
  ["M9", 376.392, 84.630],
  ["M9", 376.392, 88.630],
  ["M9", 376.392, 92.630],
  ["M9", 376.392, 96.630],
  ["M9", 368.392, 84.630],
  ["M9", 368.392, 88.630],
  ["M9", 368.392, 92.630],
  ["M9", 368.392, 96.630],
  ["M9", 376.392, 124.630],
  ["M9", 376.392, 128.630],
  ["M9", 376.392, 132.630],
  ["M9", 376.392, 136.630],
  ["M9", 368.392, 124.630],
  ["M9", 368.392, 128.630],
  ["M9", 368.392, 132.630],
  ["M9", 368.392, 136.630],
  ["M9", 376.392, 164.630],
  ["M9", 376.392, 168.630],
  ["M9", 376.392, 172.630],
  ["M9", 376.392, 176.630],
  ["M9", 368.392, 164.630],
  ["M9", 368.392, 168.630],
  ["M9", 368.392, 172.630],
  ["M9", 368.392, 176.630],
  ["M9", 376.392, 204.630],
  ["M9", 376.392, 208.630],
  ["M9", 376.392, 212.630],
  ["M9", 376.392, 216.630],
  ["M9", 368.392, 204.630],
  ["M9", 368.392, 208.630],
  ["M9", 368.392, 212.630],
  ["M9", 368.392, 216.630],
  ["M9", 376.392, 244.630],
  ["M9", 376.392, 248.630],
  ["M9", 376.392, 252.630],
  ["M9", 376.392, 256.630],
  ["M9", 368.392, 244.630],
  ["M9", 368.392, 248.630],
  ["M9", 368.392, 252.630],
  ["M9", 368.392, 256.630],
  ["M9", 376.392, 284.630],
  ["M9", 376.392, 288.630],
  ["M9", 376.392, 292.630],
  ["M9", 376.392, 296.630],
  ["M9", 368.392, 284.630],
  ["M9", 368.392, 288.630],
  ["M9", 368.392, 292.630],
  ["M9", 368.392, 296.630],
  ["M9", 376.392, 324.630],
  ["M9", 376.392, 328.630],
  ["M9", 376.392, 332.630],
  ["M9", 376.392, 336.630],
  ["M9", 368.392, 324.630],
  ["M9", 368.392, 328.630],
  ["M9", 368.392, 332.630],
  ["M9", 368.392, 336.630],
]
sources.VSS = [
  ["M9", 36.392, 24.630],
  ["M9", 36.392, 28.630],
  ["M9", 36.392, 32.630],
  ["M9", 36.392, 36.630],
  ["M9", 28.392, 24.630],
  ["M9", 28.392, 28.630],
  ["M9", 28.392, 32.630],
  ["M9", 28.392, 36.630],
  ["M9", 36.392, 64.630],
  ["M9", 36.392, 68.630],
  ["M9", 36.392, 72.630],
  ["M9", 36.392, 76.630],
  ["M9", 28.392, 64.630],
  ["M9", 28.392, 68.630],
  ["M9", 28.392, 72.630],
  ["M9", 28.392, 76.630],
  ["M9", 36.392, 104.630],
  ["M9", 36.392, 108.630],
  ["M9", 36.392, 112.630],
  ["M9", 36.392, 116.630],
  ["M9", 28.392, 104.630],
  ["M9", 28.392, 108.630],
  ["M9", 28.392, 112.630],
  ["M9", 28.392, 116.630],
  ["M9", 36.392, 144.630],
  ["M9", 36.392, 148.630],
  ["M9", 36.392, 152.630],
  ["M9", 36.392, 156.630],
  ["M9", 28.392, 144.630],
  ["M9", 28.392, 148.630],
  ["M9", 28.392, 152.630],
  ["M9", 28.392, 156.630],
  ["M9", 36.392, 184.630],
  ["M9", 36.392, 188.630],
  ["M9", 36.392, 192.630],
  ["M9", 36.392, 196.630],
  ["M9", 28.392, 184.630],
  ["M9", 28.392, 188.630],
  ["M9", 28.392, 192.630],
  ["M9", 28.392, 196.630],
  ["M9", 36.392, 224.630],
  ["M9", 36.392, 228.630],
  ["M9", 36.392, 232.630],
  ["M9", 36.392, 236.630],
  ["M9", 28.392, 224.630],
  ["M9", 28.392, 228.630],
  ["M9", 28.392, 232.630],
  ["M9", 28.392, 236.630],
  ["M9", 36.392, 264.630],
  ["M9", 36.392, 268.630],
  ["M9", 36.392, 272.630],
  ["M9", 36.392, 276.630],
  ["M9", 28.392, 264.630],
  ["M9", 28.392, 268.630],
  ["M9", 28.392, 272.630],
  ["M9", 28.392, 276.630],
  ["M9", 36.392, 304.630],
  ["M9", 36.392, 308.630],
  ["M9", 36.392, 312.630],
  ["M9", 36.392, 316.630],
  ["M9", 28.392, 304.630],
  ["M9", 28.392, 308.630],
  ["M9", 28.392, 312.630],
  ["M9", 28.392, 316.630],
  ["M9", 36.392, 344.630],
  ["M9", 36.392, 348.630],
  ["M9", 36.392, 352.630],
  ["M9", 36.392, 356.630],
  ["M9", 28.392, 344.630],
  ["M9", 28.392, 348.630],
  ["M9", 28.392, 352.630],
  ["M9", 28.392, 356.630],
  ["M9", 76.392, 24.630],
  ["M9", 76.392, 28.630],
  ["M9", 76.392, 32.630],
  ["M9", 76.392, 36.630],
  ["M9", 68.392, 24.630],
  ["M9", 68.392, 28.630],
  ["M9", 68.392, 32.630],
  ["M9", 68.392, 36.630],
  ["M9", 76.392, 64.630],
  ["M9", 76.392, 68.630],
  ["M9", 76.392, 72.630],
  ["M9", 76.392, 76.630],
  ["M9", 68.392, 64.630],
  ["M9", 68.392, 68.630],
  ["M9", 68.392, 72.630],
  ["M9", 68.392, 76.630],
  ["M9", 76.392, 104.630],
  ["M9", 76.392, 108.630],
  ["M9", 76.392, 112.630],
  ["M9", 76.392, 116.630],
  ["M9", 68.392, 104.630],
  ["M9", 68.392, 108.630],
  ["M9", 68.392, 112.630],
  ["M9", 68.392, 116.630],
  ["M9", 76.392, 144.630],
  ["M9", 76.392, 148.630],
  ["M9", 76.392, 152.630],
  ["M9", 76.392, 156.630],
  ["M9", 68.392, 144.630],
  ["M9", 68.392, 148.630],
  ["M9", 68.392, 152.630],
  ["M9", 68.392, 156.630],
  ["M9", 76.392, 184.630],
  ["M9", 76.392, 188.630],
  ["M9", 76.392, 192.630],
  ["M9", 76.392, 196.630],
  ["M9", 68.392, 184.630],
  ["M9", 68.392, 188.630],
  ["M9", 68.392, 192.630],
  ["M9", 68.392, 196.630],
  ["M9", 76.392, 224.630],
  ["M9", 76.392, 228.630],
  ["M9", 76.392, 232.630],
  ["M9", 76.392, 236.630],
  ["M9", 68.392, 224.630],
  ["M9", 68.392, 228.630],
  ["M9", 68.392, 232.630],
  ["M9", 68.392, 236.630],
  ["M9", 76.392, 264.630],
  ["M9", 76.392, 268.630],
  ["M9", 76.392, 272.630],
  ["M9", 76.392, 276.630],
  ["M9", 68.392, 264.630],
  ["M9", 68.392, 268.630],
  ["M9", 68.392, 272.630],
  ["M9", 68.392, 276.630],
  ["M9", 76.392, 304.630],
  ["M9", 76.392, 308.630],
  ["M9", 76.392, 312.630],
  ["M9", 76.392, 316.630],
  ["M9", 68.392, 304.630],
  ["M9", 68.392, 308.630],
  ["M9", 68.392, 312.630],
  ["M9", 68.392, 316.630],
  ["M9", 76.392, 344.630],
  ["M9", 76.392, 348.630],
  ["M9", 76.392, 352.630],
  ["M9", 76.392, 356.630],
  ["M9", 68.392, 344.630],
  ["M9", 68.392, 348.630],
  ["M9", 68.392, 352.630],
  ["M9", 68.392, 356.630],
  ["M9", 116.392, 24.630],
  ["M9", 116.392, 28.630],
  ["M9", 116.392, 32.630],
  ["M9", 116.392, 36.630],
  ["M9", 108.392, 24.630],
  ["M9", 108.392, 28.630],
  ["M9", 108.392, 32.630],
  ["M9", 108.392, 36.630],
  ["M9", 116.392, 64.630],
  ["M9", 116.392, 68.630],
  ["M9", 116.392, 72.630],
  ["M9", 116.392, 76.630],
  ["M9", 108.392, 64.630],
  ["M9", 108.392, 68.630],
  ["M9", 108.392, 72.630],
  ["M9", 108.392, 76.630],
  ["M9", 116.392, 104.630],
  ["M9", 116.392, 108.630],
  ["M9", 116.392, 112.630],
  ["M9", 116.392, 116.630],
  ["M9", 108.392, 104.630],
  ["M9", 108.392, 108.630],
  ["M9", 108.392, 112.630],
  ["M9", 108.392, 116.630],
  ["M9", 116.392, 144.630],
  ["M9", 116.392, 148.630],
  ["M9", 116.392, 152.630],
  ["M9", 116.392, 156.630],
  ["M9", 108.392, 144.630],
  ["M9", 108.392, 148.630],
  ["M9", 108.392, 152.630],
  ["M9", 108.392, 156.630],
  ["M9", 116.392, 184.630],
  ["M9", 116.392, 188.630],
  ["M9", 116.392, 192.630],
  ["M9", 116.392, 196.630],
  ["M9", 108.392, 184.630],
  ["M9", 108.392, 188.630],
  ["M9", 108.392, 192.630],
  ["M9", 108.392, 196.630],
  ["M9", 116.392, 224.630],
  ["M9", 116.392, 228.630],
  ["M9", 116.392, 232.630],
  ["M9", 116.392, 236.630],
  ["M9", 108.392, 224.630],
  ["M9", 108.392, 228.630],
  ["M9", 108.392, 232.630],
  ["M9", 108.392, 236.630],
  ["M9", 116.392, 264.630],
  ["M9", 116.392, 268.630],
  ["M9", 116.392, 272.630],
  ["M9", 116.392, 276.630],
  ["M9", 108.392, 264.630],
  ["M9", 108.392, 268.630],
  ["M9", 108.392, 272.630],
  ["M9", 108.392, 276.630],
  ["M9", 116.392, 304.630],
  ["M9", 116.392, 308.630],
  ["M9", 116.392, 312.630],
  ["M9", 116.392, 316.630],
  ["M9", 108.392, 304.630],
  ["M9", 108.392, 308.630],
  ["M9", 108.392, 312.630],
  ["M9", 108.392, 316.630],
  ["M9", 116.392, 344.630],
  ["M9", 116.392, 348.630],
  ["M9", 116.392, 352.630],
  ["M9", 116.392, 356.630],
  ["M9", 108.392, 344.630],
  ["M9", 108.392, 348.630],
  ["M9", 108.392, 352.630],
  ["M9", 108.392, 356.630],
  ["M9", 156.392, 24.630],
  ["M9", 156.392, 28.630],
  ["M9", 156.392, 32.630],
  ["M9", 156.392, 36.630],
  ["M9", 148.392, 24.630],
  ["M9", 148.392, 28.630],
  ["M9", 148.392, 32.630],
  ["M9", 148.392, 36.630],
  ["M9", 156.392, 64.630],
  ["M9", 156.392, 68.630],
  ["M9", 156.392, 72.630],
  ["M9", 156.392, 76.630],
  ["M9", 148.392, 64.630],
  ["M9", 148.392, 68.630],
  ["M9", 148.392, 72.630],
  ["M9", 148.392, 76.630],
  ["M9", 156.392, 104.630],
  ["M9", 156.392, 108.630],
  ["M9", 156.392, 112.630],
  ["M9", 156.392, 116.630],
  ["M9", 148.392, 104.630],
  ["M9", 148.392, 108.630],
  ["M9", 148.392, 112.630],
  ["M9", 148.392, 116.630],
  ["M9", 156.392, 144.630],
  ["M9", 156.392, 148.630],
  ["M9", 156.392, 152.630],
  ["M9", 156.392, 156.630],
  ["M9", 148.392, 144.630],
  ["M9", 148.392, 148.630],
  ["M9", 148.392, 152.630],
  ["M9", 148.392, 156.630],
  ["M9", 156.392, 184.630],
  ["M9", 156.392, 188.630],
  ["M9", 156.392, 192.630],
  ["M9", 156.392, 196.630],
  ["M9", 148.392, 184.630],
  ["M9", 148.392, 188.630],
  ["M9", 148.392, 192.630],
  ["M9", 148.392, 196.630],
  ["M9", 156.392, 224.630],
  ["M9", 156.392, 228.630],
  ["M9", 156.392, 232.630],
  ["M9", 156.392, 236.630],
  ["M9", 148.392, 224.630],
  ["M9", 148.392, 228.630],
  ["M9", 148.392, 232.630],
  ["M9", 148.392, 236.630],
  ["M9", 156.392, 264.630],
  ["M9", 156.392, 268.630],
  ["M9", 156.392, 272.630],
  ["M9", 156.392, 276.630],
  ["M9", 148.392, 264.630],
  ["M9", 148.392, 268.630],
  ["M9", 148.392, 272.630],
  ["M9", 148.392, 276.630],
  ["M9", 156.392, 304.630],
  ["M9", 156.392, 308.630],
  ["M9", 156.392, 312.630],
  ["M9", 156.392, 316.630],
  ["M9", 148.392, 304.630],
  ["M9", 148.392, 308.630],
  ["M9", 148.392, 312.630],
  ["M9", 148.392, 316.630],
  ["M9", 156.392, 344.630],
  ["M9", 156.392, 348.630],
  ["M9", 156.392, 352.630],
  ["M9", 156.392, 356.630],
  ["M9", 148.392, 344.630],
  ["M9", 148.392, 348.630],
  ["M9", 148.392, 352.630],
  ["M9", 148.392, 356.630],
  ["M9", 196.392, 24.630],
  ["M9", 196.392, 28.630],
  ["M9", 196.392, 32.630],
  ["M9", 196.392, 36.630],
  ["M9", 188.392, 24.630],
  ["M9", 188.392, 28.630],
  ["M9", 188.392, 32.630],
  ["M9", 188.392, 36.630],
  ["M9", 196.392, 64.630],
  ["M9", 196.392, 68.630],
  ["M9", 196.392, 72.630],
  ["M9", 196.392, 76.630],
  ["M9", 188.392, 64.630],
  ["M9", 188.392, 68.630],
  ["M9", 188.392, 72.630],
  ["M9", 188.392, 76.630],
  ["M9", 196.392, 104.630],
  ["M9", 196.392, 108.630],
  ["M9", 196.392, 112.630],
  ["M9", 196.392, 116.630],
  ["M9", 188.392, 104.630],
  ["M9", 188.392, 108.630],
  ["M9", 188.392, 112.630],
  ["M9", 188.392, 116.630],
  ["M9", 196.392, 144.630],
  ["M9", 196.392, 148.630],
  ["M9", 196.392, 152.630],
  ["M9", 196.392, 156.630],
  ["M9", 188.392, 144.630],
  ["M9", 188.392, 148.630],
  ["M9", 188.392, 152.630],
  ["M9", 188.392, 156.630],
  ["M9", 196.392, 184.630],
  ["M9", 196.392, 188.630],
  ["M9", 196.392, 192.630],
  ["M9", 196.392, 196.630],
  ["M9", 188.392, 184.630],
  ["M9", 188.392, 188.630],
  ["M9", 188.392, 192.630],
  ["M9", 188.392, 196.630],
  ["M9", 196.392, 224.630],
  ["M9", 196.392, 228.630],
  ["M9", 196.392, 232.630],
  ["M9", 196.392, 236.630],
  ["M9", 188.392, 224.630],
  ["M9", 188.392, 228.630],
  ["M9", 188.392, 232.630],
  ["M9", 188.392, 236.630],
  ["M9", 196.392, 264.630],
  ["M9", 196.392, 268.630],
  ["M9", 196.392, 272.630],
  ["M9", 196.392, 276.630],
  ["M9", 188.392, 264.630],
  ["M9", 188.392, 268.630],
  ["M9", 188.392, 272.630],
  ["M9", 188.392, 276.630],
  ["M9", 196.392, 304.630],
  ["M9", 196.392, 308.630],
  ["M9", 196.392, 312.630],
  ["M9", 196.392, 316.630],
  ["M9", 188.392, 304.630],
  ["M9", 188.392, 308.630],
  ["M9", 188.392, 312.630],
  ["M9", 188.392, 316.630],
  ["M9", 196.392, 344.630],
  ["M9", 196.392, 348.630],
  ["M9", 196.392, 352.630],
  ["M9", 196.392, 356.630],
  ["M9", 188.392, 344.630],
  ["M9", 188.392, 348.630],
  ["M9", 188.392, 352.630],
  ["M9", 188.392, 356.630],
  ["M9", 236.392, 24.630],
  ["M9", 236.392, 28.630],
  ["M9", 236.392, 32.630],
  ["M9", 236.392, 36.630],
  ["M9", 228.392, 24.630],
  ["M9", 228.392, 28.630],
  ["M9", 228.392, 32.630],
  ["M9", 228.392, 36.630],
  ["M9", 236.392, 64.630],
  ["M9", 236.392, 68.630],
  ["M9", 236.392, 72.630],
  ["M9", 236.392, 76.630],
  ["M9", 228.392, 64.630],
  ["M9", 228.392, 68.630],
  ["M9", 228.392, 72.630],
  ["M9", 228.392, 76.630],
  ["M9", 236.392, 104.630],
  ["M9", 236.392, 108.630],
  ["M9", 236.392, 112.630],
  ["M9", 236.392, 116.630],
  ["M9", 228.392, 104.630],
  ["M9", 228.392, 108.630],
  ["M9", 228.392, 112.630],
  ["M9", 228.392, 116.630],
  ["M9", 236.392, 144.630],
  ["M9", 236.392, 148.630],
  ["M9", 236.392, 152.630],
  ["M9", 236.392, 156.630],
  ["M9", 228.392, 144.630],
  ["M9", 228.392, 148.630],
  ["M9", 228.392, 152.630],
  ["M9", 228.392, 156.630],
  ["M9", 236.392, 184.630],
  ["M9", 236.392, 188.630],
  ["M9", 236.392, 192.630],
  ["M9", 236.392, 196.630],
  ["M9", 228.392, 184.630],
  ["M9", 228.392, 188.630],
  ["M9", 228.392, 192.630],
  ["M9", 228.392, 196.630],
  ["M9", 236.392, 224.630],
  ["M9", 236.392, 228.630],
  ["M9", 236.392, 232.630],
  ["M9", 236.392, 236.630],
  ["M9", 228.392, 224.630],
  ["M9", 228.392, 228.630],
  ["M9", 228.392, 232.630],
  ["M9", 228.392, 236.630],
  ["M9", 236.392, 264.630],
  ["M9", 236.392, 268.630],
  ["M9", 236.392, 272.630],
  ["M9", 236.392, 276.630],
  ["M9", 228.392, 264.630],
  ["M9", 228.392, 268.630],
  ["M9", 228.392, 272.630],
  ["M9", 228.392, 276.630],
  ["M9", 236.392, 304.630],
  ["M9", 236.392, 308.630],
  ["M9", 236.392, 312.630],
  ["M9", 236.392, 316.630],
  ["M9", 228.392, 304.630],
  ["M9", 228.392, 308.630],
  ["M9", 228.392, 312.630],
  ["M9", 228.392, 316.630],
  ["M9", 236.392, 344.630],
  ["M9", 236.392, 348.630],
  ["M9", 236.392, 352.630],
  ["M9", 236.392, 356.630],
  ["M9", 228.392, 344.630],
  ["M9", 228.392, 348.630],
  ["M9", 228.392, 352.630],
  ["M9", 228.392, 356.630],
  ["M9", 276.392, 24.630],
  ["M9", 276.392, 28.630],
  ["M9", 276.392, 32.630],
  ["M9", 276.392, 36.630],
  ["M9", 268.392, 24.630],
  ["M9", 268.392, 28.630],
  ["M9", 268.392, 32.630],
  ["M9", 268.392, 36.630],
  ["M9", 276.392, 64.630],
  ["M9", 276.392, 68.630],
  ["M9", 276.392, 72.630],
  ["M9", 276.392, 76.630],
  ["M9", 268.392, 64.630],
  ["M9", 268.392, 68.630],
  ["M9", 268.392, 72.630],
  ["M9", 268.392, 76.630],
  ["M9", 276.392, 104.630],
  ["M9", 276.392, 108.630],
  ["M9", 276.392, 112.630],
  ["M9", 276.392, 116.630],
  ["M9", 268.392, 104.630],
  ["M9", 268.392, 108.630],
  ["M9", 268.392, 112.630],
  ["M9", 268.392, 116.630],
  ["M9", 276.392, 144.630],
  ["M9", 276.392, 148.630],
  ["M9", 276.392, 152.630],
  ["M9", 276.392, 156.630],
  ["M9", 268.392, 144.630],
  ["M9", 268.392, 148.630],
  ["M9", 268.392, 152.630],
  ["M9", 268.392, 156.630],
  ["M9", 276.392, 184.630],
  ["M9", 276.392, 188.630],
  ["M9", 276.392, 192.630],
  ["M9", 276.392, 196.630],
  ["M9", 268.392, 184.630],
  ["M9", 268.392, 188.630],
  ["M9", 268.392, 192.630],
  ["M9", 268.392, 196.630],
  ["M9", 276.392, 224.630],
  ["M9", 276.392, 228.630],
  ["M9", 276.392, 232.630],
  ["M9", 276.392, 236.630],
  ["M9", 268.392, 224.630],
  ["M9", 268.392, 228.630],
  ["M9", 268.392, 232.630],
  ["M9", 268.392, 236.630],
  ["M9", 276.392, 264.630],
  ["M9", 276.392, 268.630],
  ["M9", 276.392, 272.630],
  ["M9", 276.392, 276.630],
  ["M9", 268.392, 264.630],
  ["M9", 268.392, 268.630],
  ["M9", 268.392, 272.630],
  ["M9", 268.392, 276.630],
  ["M9", 276.392, 304.630],
  ["M9", 276.392, 308.630],
  ["M9", 276.392, 312.630],
  ["M9", 276.392, 316.630],
  ["M9", 268.392, 304.630],
  ["M9", 268.392, 308.630],
  ["M9", 268.392, 312.630],
  ["M9", 268.392, 316.630],
  ["M9", 276.392, 344.630],
  ["M9", 276.392, 348.630],
  ["M9", 276.392, 352.630],
  ["M9", 276.392, 356.630],
  ["M9", 268.392, 344.630],
  ["M9", 268.392, 348.630],
  ["M9", 268.392, 352.630],
  ["M9", 268.392, 356.630],
  ["M9", 316.392, 24.630],
  ["M9", 316.392, 28.630],
  ["M9", 316.392, 32.630],
  ["M9", 316.392, 36.630],
  ["M9", 308.392, 24.630],
  ["M9", 308.392, 28.630],
  ["M9", 308.392, 32.630],
  ["M9", 308.392, 36.630],
  ["M9", 316.392, 64.630],
  ["M9", 316.392, 68.630],
  ["M9", 316.392, 72.630],
  ["M9", 316.392, 76.630],
  ["M9", 308.392, 64.630],
  ["M9", 308.392, 68.630],
  ["M9", 308.392, 72.630],
  ["M9", 308.392, 76.630],
  ["M9", 316.392, 104.630],
  ["M9", 316.392, 108.630],
  ["M9", 316.392, 112.630],
  ["M9", 316.392, 116.630],
  ["M9", 308.392, 104.630],
  ["M9", 308.392, 108.630],
  ["M9", 308.392, 112.630],
  ["M9", 308.392, 116.630],
  ["M9", 316.392, 144.630],
  ["M9", 316.392, 148.630],
  ["M9", 316.392, 152.630],
  ["M9", 316.392, 156.630],
  ["M9", 308.392, 144.630],
  ["M9", 308.392, 148.630],
  ["M9", 308.392, 152.630],
  ["M9", 308.392, 156.630],
  ["M9", 316.392, 184.630],
  ["M9", 316.392, 188.630],
  ["M9", 316.392, 192.630],
  ["M9", 316.392, 196.630],
  ["M9", 308.392, 184.630],
  ["M9", 308.392, 188.630],
  ["M9", 308.392, 192.630],
  ["M9", 308.392, 196.630],
  ["M9", 316.392, 224.630],
  ["M9", 316.392, 228.630],
  ["M9", 316.392, 232.630],
  ["M9", 316.392, 236.630],
  ["M9", 308.392, 224.630],
  ["M9", 308.392, 228.630],
  ["M9", 308.392, 232.630],
  ["M9", 308.392, 236.630],
  ["M9", 316.392, 264.630],
  ["M9", 316.392, 268.630],
  ["M9", 316.392, 272.630],
  ["M9", 316.392, 276.630],
  ["M9", 308.392, 264.630],
  ["M9", 308.392, 268.630],
  ["M9", 308.392, 272.630],
  ["M9", 308.392, 276.630],
  ["M9", 316.392, 304.630],
  ["M9", 316.392, 308.630],
  ["M9", 316.392, 312.630],
  ["M9", 316.392, 316.630],
  ["M9", 308.392, 304.630],
  ["M9", 308.392, 308.630],
  ["M9", 308.392, 312.630],
  ["M9", 308.392, 316.630],
  ["M9", 316.392, 344.630],
  ["M9", 316.392, 348.630],
  ["M9", 316.392, 352.630],
  ["M9", 316.392, 356.630],
  ["M9", 308.392, 344.630],
  ["M9", 308.392, 348.630],
  ["M9", 308.392, 352.630],
  ["M9", 308.392, 356.630],
  ["M9", 356.392, 24.630],
  ["M9", 356.392, 28.630],
  ["M9", 356.392, 32.630],
  ["M9", 356.392, 36.630],
  ["M9", 348.392, 24.630],
  ["M9", 348.392, 28.630],
  ["M9", 348.392, 32.630],
  ["M9", 348.392, 36.630],
  ["M9", 356.392, 64.630],
  ["M9", 356.392, 68.630],
  ["M9", 356.392, 72.630],
  ["M9", 356.392, 76.630],
  ["M9", 348.392, 64.630],
  ["M9", 348.392, 68.630],
  ["M9", 348.392, 72.630],
  ["M9", 348.392, 76.630],
  ["M9", 356.392, 104.630],
  ["M9", 356.392, 108.630],
  ["M9", 356.392, 112.630],
  ["M9", 356.392, 116.630],
  ["M9", 348.392, 104.630],
  ["M9", 348.392, 108.630],
  ["M9", 348.392, 112.630],
  ["M9", 348.392, 116.630],
  ["M9", 356.392, 144.630],
  ["M9", 356.392, 148.630],
  ["M9", 356.392, 152.630],
  ["M9", 356.392, 156.630],
  ["M9", 348.392, 144.630],
  ["M9", 348.392, 148.630],
  ["M9", 348.392, 152.630],
  ["M9", 348.392, 156.630],
  ["M9", 356.392, 184.630],
  ["M9", 356.392, 188.630],
  ["M9", 356.392, 192.630],
  ["M9", 356.392, 196.630],
  ["M9", 348.392, 184.630],
  ["M9", 348.392, 188.630],
  ["M9", 348.392, 192.630],
  ["M9", 348.392, 196.630],
  ["M9", 356.392, 224.630],
  ["M9", 356.392, 228.630],
  ["M9", 356.392, 232.630],
  ["M9", 356.392, 236.630],
  ["M9", 348.392, 224.630],
  ["M9", 348.392, 228.630],
  ["M9", 348.392, 232.630],
  ["M9", 348.392, 236.630],
  ["M9", 356.392, 264.630],
  ["M9", 356.392, 268.630],
  ["M9", 356.392, 272.630],
  ["M9", 356.392, 276.630],
  ["M9", 348.392, 264.630],
  ["M9", 348.392, 268.630],
  ["M9", 348.392, 272.630],
  ["M9", 348.392, 276.630],
  ["M9", 356.392, 304.630],
  ["M9", 356.392, 308.630],
  ["M9", 356.392, 312.630],
  ["M9", 356.392, 316.630],
  ["M9", 348.392, 304.630],
  ["M9", 348.392, 308.630],
  ["M9", 348.392, 312.630],
  ["M9", 348.392, 316.630],
  ["M9", 356.392, 344.630],
  ["M9", 356.392, 348.630],
  ["M9", 356.392, 352.630],
  ["M9", 356.392, 356.630],
  ["M9", 348.392, 344.630],
  ["M9", 348.392, 348.630],
  ["M9", 348.392, 352.630],
  ["M9", 348.392, 356.630],
  ["M9", 396.392, 24.630],
  ["M9", 396.392, 28.630],
  ["M9", 396.392, 32.630],
  ["M9", 396.392, 36.630],
  ["M9", 388.392, 24.630],
  ["M9", 388.392, 28.630],
  ["M9", 388.392, 32.630],
  ["M9", 388.392, 36.630],
  ["M9", 396.392, 64.630],
  ["M9", 396.392, 68.630],
  ["M9", 396.392, 72.630],
  ["M9", 396.392, 76.630],
  ["M9", 388.392, 64.630],
  ["M9", 388.392, 68.630],
  ["M9", 388.392, 72.630],
  ["M9", 388.392, 76.630],
  ["M9", 396.392, 104.630],
  ["M9", 396.392, 108.630],
  ["M9", 396.392, 112.630],
  ["M9", 396.392, 116.630],
  ["M9", 388.392, 104.630],
  ["M9", 388.392, 108.630],
  ["M9", 388.392, 112.630],
  ["M9", 388.392, 116.630],
  ["M9", 396.392, 144.630],
  ["M9", 396.392, 148.630],
  ["M9", 396.392, 152.630],
  ["M9", 396.392, 156.630],
  ["M9", 388.392, 144.630],
  ["M9", 388.392, 148.630],
  ["M9", 388.392, 152.630],
  ["M9", 388.392, 156.630],
  ["M9", 396.392, 184.630],
  ["M9", 396.392, 188.630],
  ["M9", 396.392, 192.630],
  ["M9", 396.392, 196.630],
  ["M9", 388.392, 184.630],
  ["M9", 388.392, 188.630],
  ["M9", 388.392, 192.630],
  ["M9", 388.392, 196.630],
  ["M9", 396.392, 224.630],
  ["M9", 396.392, 228.630],
  ["M9", 396.392, 232.630],
  ["M9", 396.392, 236.630],
  ["M9", 388.392, 224.630],
  ["M9", 388.392, 228.630],
  ["M9", 388.392, 232.630],
  ["M9", 388.392, 236.630],
  ["M9", 396.392, 264.630],
  ["M9", 396.392, 268.630],
  ["M9", 396.392, 272.630],
  ["M9", 396.392, 276.630],
  ["M9", 388.392, 264.630],
  ["M9", 388.392, 268.630],
  ["M9", 388.392, 272.630],
  ["M9", 388.392, 276.630],
  ["M9", 396.392, 304.630],
  ["M9", 396.392, 308.630],
  ["M9", 396.392, 312.630],
  ["M9", 396.392, 316.630],
  ["M9", 388.392, 304.630],
  ["M9", 388.392, 308.630],
  ["M9", 388.392, 312.630],
  ["M9", 388.392, 316.630],
  ["M9", 396.392, 344.630],
  ["M9", 396.392, 348.630],
  ["M9", 396.392, 352.630],
  ["M9", 396.392, 356.630],
  ["M9", 388.392, 344.630],
  ["M9", 388.392, 348.630],
  ["M9", 388.392, 352.630],
  ["M9", 388.392, 356.630],
]
