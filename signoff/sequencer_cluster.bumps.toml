# bumps on M9, each rail on a 40 um pitch with 16 um pads, several feed points on the straps under each pad;
# written by scripts/bump_sources.py from the grid stage's bump table and the routed straps
[power]
sources.VDD = [
  ["M9", 15.366, 3.550],
  ["M9", 15.366, 7.550],
  ["M9", 15.366, 11.550],
  ["M9", 15.366, 15.550],
  ["M9", 7.366, 3.550],
  ["M9", 7.366, 7.550],
  ["M9", 7.366, 11.550],
  ["M9", 7.366, 15.550],
  ["M9", 15.366, 43.550],
  ["M9", 15.366, 47.550],
  ["M9", 15.366, 51.550],
  ["M9", 15.366, 55.550],
  ["M9", 7.366, 43.550],
  ["M9", 7.366, 47.550],
  ["M9", 7.366, 51.550],
  ["M9", 7.366, 55.550],
  ["M9", 15.366, 83.550],
  ["M9", 15.366, 87.550],
  ["M9", 15.366, 91.550],
  ["M9", 15.366, 95.550],
  ["M9", 7.366, 83.550],
  ["M9", 7.366, 87.550],
  ["M9", 7.366, 91.550],
  ["M9", 7.366, 95.550],
  ["M9", 15.366, 123.550],
  ["M9", 15.366, 127.550],
  ["M9", 15.366, 131.550],
  ["M9", 15.366, 135.550],
  ["M9", 7.366, 123.550],
  ["M9", 7.366, 127.550],
  ["M9", 7.366, 131.550],
  ["M9", 7.366, 135.550],
  ["M9", 15.366, 163.550],
  ["M9", 15.366, 167.550],
  ["M9", 15.366, 171.550],
  ["M9", 15.366, 175.550],
  ["M9", 7.366, 163.550],
  ["M9", 7.366, 167.550],
  ["M9", 7.366, 171.550],
  ["M9", 7.366, 175.550],
  ["M9", 15.366, 203.550],
  ["M9", 15.366, 207.550],
  ["M9", 15.366, 211.550],
  ["M9", 15.366, 215.550],
  ["M9", 7.366, 203.550],
  ["M9", 7.366, 207.550],
  ["M9", 7.366, 211.550],
  ["M9", 7.366, 215.550],
  ["M9", 15.366, 243.550],
  ["M9", 15.366, 247.550],
  ["M9", 15.366, 251.550],
  ["M9", 15.366, 255.550],
  ["M9", 7.366, 243.550],
  ["M9", 7.366, 247.550],
  ["M9", 7.366, 251.550],
  ["M9", 7.366, 255.550],
  ["M9", 15.366, 283.550],
  ["M9", 15.366, 287.550],
  ["M9", 15.366, 291.550],
  ["M9", 15.366, 295.550],
  ["M9", 7.366, 283.550],
  ["M9", 7.366, 287.550],
  ["M9", 7.366, 291.550],
  ["M9", 7.366, 295.550],
  ["M9", 15.366, 323.550],
  ["M9", 15.366, 327.550],
  ["M9", 15.366, 331.550],
  ["M9", 15.366, 335.550],
  ["M9", 7.366, 323.550],
  ["M9", 7.366, 327.550],
  ["M9", 7.366, 331.550],
  ["M9", 7.366, 335.550],
  ["M9", 55.366, 3.550],
  ["M9", 55.366, 7.550],
  ["M9", 55.366, 11.550],
  ["M9", 55.366, 15.550],
  ["M9", 47.366, 3.550],
  ["M9", 47.366, 7.550],
  ["M9", 47.366, 11.550],
  ["M9", 47.366, 15.550],
  ["M9", 55.366, 43.550],
  ["M9", 55.366, 47.550],
  ["M9", 55.366, 51.550],
  ["M9", 55.366, 55.550],
  ["M9", 47.366, 43.550],
  ["M9", 47.366, 47.550],
  ["M9", 47.366, 51.550],
  ["M9", 47.366, 55.550],
  ["M9", 55.366, 83.550],
  ["M9", 55.366, 87.550],
  ["M9", 55.366, 91.550],
  ["M9", 55.366, 95.550],
  ["M9", 47.366, 83.550],
  ["M9", 47.366, 87.550],
  ["M9", 47.366, 91.550],
  ["M9", 47.366, 95.550],
  ["M9", 55.366, 123.550],
  ["M9", 55.366, 127.550],
  ["M9", 55.366, 131.550],
  ["M9", 55.366, 135.550],
  ["M9", 47.366, 123.550],
  ["M9", 47.366, 127.550],
  ["M9", 47.366, 131.550],
  ["M9", 47.366, 135.550],
  ["M9", 55.366, 163.550],
  ["M9", 55.366, 167.550],
  ["M9", 55.366, 171.550],
  ["M9", 55.366, 175.550],
  ["M9", 47.366, 163.550],
  ["M9", 47.366, 167.550],
  ["M9", 47.366, 171.550],
  ["M9", 47.366, 175.550],
  ["M9", 55.366, 203.550],
  ["M9", 55.366, 207.550],
  ["M9", 55.366, 211.550],
  ["M9", 55.366, 215.550],
  ["M9", 47.366, 203.550],
  ["M9", 47.366, 207.550],
  ["M9", 47.366, 211.550],
  ["M9", 47.366, 215.550],
  ["M9", 55.366, 243.550],
  ["M9", 55.366, 247.550],
  ["M9", 55.366, 251.550],
  ["M9", 55.366, 255.550],
  ["M9", 47.366, 243.550],
  ["M9", 47.366, 247.550],
  ["M9", 47.366, 251.550],
  ["M9", 47.366, 255.550],
  ["M9", 55.366, 283.550],
  ["M9", 55.366, 287.550],
  ["M9", 55.366, 291.550],
  ["M9", 55.366, 295.550],
  ["M9", 47.366, 283.550],
  ["M9", 47.366, 287.550],
  ["M9", 47.366, 291.550],
  ["M9", 47.366, 295.550],
  ["M9", 55.366, 323.550],
  ["M9", 55.366, 327.550],
  ["M9", 55.366, 331.550],
  ["M9", 55.366, 335.550],
  ["M9", 47.366, 323.550],
  ["M9", 47.366, 327.550],
  ["M9", 47.366, 331.550],
  ["M9", 47.366, 335.550],
  ["M9", 95.366, 3.550],
  ["M9", 95.366, 7.550],
  ["M9", 95.366, 11.550],
  ["M9", 95.366, 15.550],
  ["M9", 87.366, 3.550],
  ["M9", 87.366, 7.550],
  ["M9", 87.366, 11.550],
  ["M9", 87.366, 15.550],
  ["M9", 95.366, 43.550],
  ["M9", 95.366, 47.550],
  ["M9", 95.366, 51.550],
  ["M9", 95.366, 55.550],
  ["M9", 87.366, 43.550],
  ["M9", 87.366, 47.550],
  ["M9", 87.366, 51.550],
  ["M9", 87.366, 55.550],
  ["M9", 95.366, 83.550],
  ["M9", 95.366, 87.550],
  ["M9", 95.366, 91.550],
  ["M9", 95.366, 95.550],
  ["M9", 87.366, 83.550],
  ["M9", 87.366, 87.550],
  ["M9", 87.366, 91.550],
  ["M9", 87.366, 95.550],
  ["M9", 95.366, 123.550],
  ["M9", 95.366, 127.550],
  ["M9", 95.366, 131.550],
  ["M9", 95.366, 135.550],
  ["M9", 87.366, 123.550],
  ["M9", 87.366, 127.550],
  ["M9", 87.366, 131.550],
  ["M9", 87.366, 135.550],
  ["M9", 95.366, 163.550],
  ["M9", 95.366, 167.550],
  ["M9", 95.366, 171.550],
  ["M9", 95.366, 175.550],
  ["M9", 87.366, 163.550],
  ["M9", 87.366, 167.550],
  ["M9", 87.366, 171.550],
  ["M9", 87.366, 175.550],
  ["M9", 95.366, 203.550],
  ["M9", 95.366, 207.550],
  ["M9", 95.366, 211.550],
  ["M9", 95.366, 215.550],
  ["M9", 87.366, 203.550],
  ["M9", 87.366, 207.550],
  ["M9", 87.366, 211.550],
  ["M9", 87.366, 215.550],
  ["M9", 95.366, 243.550],
  ["M9", 95.366, 247.550],
  ["M9", 95.366, 251.550],
  ["M9", 95.366, 255.550],
  ["M9", 87.366, 243.550],
  ["M9", 87.366, 247.550],
  ["M9", 87.366, 251.550],
  ["M9", 87.366, 255.550],
  ["M9", 95.366, 283.550],
  ["M9", 95.366, 287.550],
  ["M9", 95.366, 291.550],
  ["M9", 95.366, 295.550],
  ["M9", 87.366, 283.550],
  ["M9", 87.366, 287.550],
  ["M9", 87.366, 291.550],
  ["M9", 87.366, 295.550],
  ["M9", 95.366, 323.550],
  ["M9", 95.366, 327.550],
  ["M9", 95.366, 331.550],
  ["M9", 95.366, 335.550],
  ["M9", 87.366, 323.550],
  ["M9", 87.366, 327.550],
  ["M9", 87.366, 331.550],
  ["M9", 87.366, 335.550],
  ["M9", 135.366, 3.550],
  ["M9", 135.366, 7.550],
  ["M9", 135.366, 11.550],
  ["M9", 135.366, 15.550],
  ["M9", 127.366, 3.550],
  ["M9", 127.366, 7.550],
  ["M9", 127.366, 11.550],
  ["M9", 127.366, 15.550],
  ["M9", 135.366, 43.550],
  ["M9", 135.366, 47.550],
  ["M9", 135.366, 51.550],
  ["M9", 135.366, 55.550],
  ["M9", 127.366, 43.550],
  ["M9", 127.366, 47.550],
  ["M9", 127.366, 51.550],
  ["M9", 127.366, 55.550],
  ["M9", 135.366, 83.550],
  ["M9", 135.366, 87.550],
  ["M9", 135.366, 91.550],
  ["M9", 135.366, 95.550],
  ["M9", 127.366, 83.550],
  ["M9", 127.366, 87.550],
  ["M9", 127.366, 91.550],
  ["M9", 127.366, 95.550],
  ["M9", 135.366, 123.550],
  ["M9", 135.366, 127.550],
  ["M9", 135.366, 131.550],
  ["M9", 135.366, 135.550],
  ["M9", 127.366, 123.550],
  ["M9", 127.366, 127.550],
  ["M9", 127.366, 131.550],
  ["M9", 127.366, 135.550],
  ["M9", 135.366, 163.550],
  ["M9", 135.366, 167.550],
  ["M9", 135.366, 171.550],
  ["M9", 135.366, 175.550],
  ["M9", 127.366, 163.550],
  ["M9", 127.366, 167.550],
  ["M9", 127.366, 171.550],
  ["M9", 127.366, 175.550],
  ["M9", 135.366, 203.550],
  ["M9", 135.366, 207.550],
  ["M9", 135.366, 211.550],
  ["M9", 135.366, 215.550],
  ["M9", 127.366, 203.550],
  ["M9", 127.366, 207.550],
  ["M9", 127.366, 211.550],
  ["M9", 127.366, 215.550],
  ["M9", 135.366, 243.550],
  ["M9", 135.366, 247.550],
  ["M9", 135.366, 251.550],
  ["M9", 135.366, 255.550],
  ["M9", 127.366, 243.550],
  ["M9", 127.366, 247.550],
  ["M9", 127.366, 251.550],
  ["M9", 127.366, 255.550],
  ["M9", 135.366, 283.550],
  ["M9", 135.366, 287.550],
  ["M9", 135.366, 291.550],
  ["M9", 135.366, 295.550],
  ["M9", 127.366, 283.550],
  ["M9", 127.366, 287.550],
  ["M9", 127.366, 291.550],
  ["M9", 127.366, 295.550],
  ["M9", 135.366, 323.550],
  ["M9", 135.366, 327.550],
  ["M9", 135.366, 331.550],
  ["M9", 135.366, 335.550],
  ["M9", 127.366, 323.550],
  ["M9", 127.366, 327.550],
  ["M9", 127.366, 331.550],
  ["M9", 127.366, 335.550],
  ["M9", 175.366, 3.550],
  ["M9", 175.366, 7.550],
  ["M9", 175.366, 11.550],
  ["M9", 175.366, 15.550],
  ["M9", 167.366, 3.550],
  ["M9", 167.366, 7.550],
  ["M9", 167.366, 11.550],
  ["M9", 167.366, 15.550],
  ["M9", 175.366, 43.550],
  ["M9", 175.366, 47.550],
  ["M9", 175.366, 51.550],
  ["M9", 175.366, 55.550],
  ["M9", 167.366, 43.550],
  ["M9", 167.366, 47.550],
  ["M9", 167.366, 51.550],
  ["M9", 167.366, 55.550],
  ["M9", 175.366, 83.550],
  ["M9", 175.366, 87.550],
  ["M9", 175.366, 91.550],
  ["M9", 175.366, 95.550],
  ["M9", 167.366, 83.550],
  ["M9", 167.366, 87.550],
  ["M9", 167.366, 91.550],
  ["M9", 167.366, 95.550],
  ["M9", 175.366, 123.550],
  ["M9", 175.366, 127.550],
  ["M9", 175.366, 131.550],
  ["M9", 175.366, 135.550],
  ["M9", 167.366, 123.550],
  ["M9", 167.366, 127.550],
  ["M9", 167.366, 131.550],
  ["M9", 167.366, 135.550],
  ["M9", 175.366, 163.550],
  ["M9", 175.366, 167.550],
  ["M9", 175.366, 171.550],
  ["M9", 175.366, 175.550],
  ["M9", 167.366, 163.550],
  ["M9", 167.366, 167.550],
  ["M9", 167.366, 171.550],
  ["M9", 167.366, 175.550],
  ["M9", 175.366, 203.550],
  ["M9", 175.366, 207.550],
  ["M9", 175.366, 211.550],
  ["M9", 175.366, 215.550],
  ["M9", 167.366, 203.550],
  ["M9", 167.366, 207.550],
  ["M9", 167.366, 211.550],
  ["M9", 167.366, 215.550],
  ["M9", 175.366, 243.550],
  ["M9", 175.366, 247.550],
  ["M9", 175.366, 251.550],
  ["M9", 175.366, 255.550],
  ["M9", 167.366, 243.550],
  ["M9", 167.366, 247.550],
  ["M9", 167.366, 251.550],
  ["M9", 167.366, 255.550],
  ["M9", 175.366, 283.550],
  ["M9", 175.366, 287.550],
  ["M9", 175.366, 291.550],
  ["M9", 175.366, 295.550],
  ["M9", 167.366, 283.550],
  ["M9", 167.366, 287.550],
  ["M9", 167.366, 291.550],
  ["M9", 167.366, 295.550],
  ["M9", 175.366, 323.550],
  ["M9", 175.366, 327.550],
  ["M9", 175.366, 331.550],
  ["M9", 175.366, 335.550],
  ["M9", 167.366, 323.550],
  ["M9", 167.366, 327.550],
  ["M9", 167.366, 331.550],
  ["M9", 167.366, 335.550],
  ["M9", 215.366, 3.550],
  ["M9", 215.366, 7.550],
  ["M9", 215.366, 11.550],
  ["M9", 215.366, 15.550],
  ["M9", 207.366, 3.550],
  ["M9", 207.366, 7.550],
  ["M9", 207.366, 11.550],
  ["M9", 207.366, 15.550],
  ["M9", 215.366, 43.550],
  ["M9", 215.366, 47.550],
  ["M9", 215.366, 51.550],
  ["M9", 215.366, 55.550],
  ["M9", 207.366, 43.550],
  ["M9", 207.366, 47.550],
  ["M9", 207.366, 51.550],
  ["M9", 207.366, 55.550],
  ["M9", 215.366, 83.550],
  ["M9", 215.366, 87.550],
  ["M9", 215.366, 91.550],
  ["M9", 215.366, 95.550],
  ["M9", 207.366, 83.550],
  ["M9", 207.366, 87.550],
  ["M9", 207.366, 91.550],
  ["M9", 207.366, 95.550],
  ["M9", 215.366, 123.550],
  ["M9", 215.366, 127.550],
  ["M9", 215.366, 131.550],
  ["M9", 215.366, 135.550],
  ["M9", 207.366, 123.550],
  ["M9", 207.366, 127.550],
  ["M9", 207.366, 131.550],
  ["M9", 207.366, 135.550],
  ["M9", 215.366, 163.550],
  ["M9", 215.366, 167.550],
  ["M9", 215.366, 171.550],
  ["M9", 215.366, 175.550],
  ["M9", 207.366, 163.550],
  ["M9", 207.366, 167.550],
  ["M9", 207.366, 171.550],
  ["M9", 207.366, 175.550],
  ["M9", 215.366, 203.550],
  ["M9", 215.366, 207.550],
  ["M9", 215.366, 211.550],
  ["M9", 215.366, 215.550],
  ["M9", 207.366, 203.550],
  ["M9", 207.366, 207.550],
  ["M9", 207.366, 211.550],
  ["M9", 207.366, 215.550],
  ["M9", 215.366, 243.550],
  ["M9", 215.366, 247.550],
  ["M9", 215.366, 251.550],
  ["M9", 215.366, 255.550],
  ["M9", 207.366, 243.550],
  ["M9", 207.366, 247.550],
  ["M9", 207.366, 251.550],
  ["M9", 207.366, 255.550],
  ["M9", 215.366, 283.550],
  ["M9", 215.366, 287.550],
  ["M9", 215.366, 291.550],
  ["M9", 215.366, 295.550],
  ["M9", 207.366, 283.550],
  ["M9", 207.366, 287.550],
  ["M9", 207.366, 291.550],
  ["M9", 207.366, 295.550],
  ["M9", 215.366, 323.550],
  ["M9", 215.366, 327.550],
  ["M9", 215.366, 331.550],
  ["M9", 215.366, 335.550],
  ["M9", 207.366, 323.550],
  ["M9", 207.366, 327.550],
  ["M9", 207.366, 331.550],
  ["M9", 207.366, 335.550],
  ["M9", 255.366, 3.550],
  ["M9", 255.366, 7.550],
  ["M9", 255.366, 11.550],
  ["M9", 255.366, 15.550],
  ["M9", 247.366, 3.550],
  ["M9", 247.366, 7.550],
  ["M9", 247.366, 11.550],
  ["M9", 247.366, 15.550],
  ["M9", 255.366, 43.550],
  ["M9", 255.366, 47.550],
  ["M9", 255.366, 51.550],
  ["M9", 255.366, 55.550],
  ["M9", 247.366, 43.550],
  ["M9", 247.366, 47.550],
  ["M9", 247.366, 51.550],
  ["M9", 247.366, 55.550],
  ["M9", 255.366, 83.550],
  ["M9", 255.366, 87.550],
  ["M9", 255.366, 91.550],
  ["M9", 255.366, 95.550],
  ["M9", 247.366, 83.550],
  ["M9", 247.366, 87.550],
  ["M9", 247.366, 91.550],
  ["M9", 247.366, 95.550],
  ["M9", 255.366, 123.550],
  ["M9", 255.366, 127.550],
  ["M9", 255.366, 131.550],
  ["M9", 255.366, 135.550],
  ["M9", 247.366, 123.550],
  ["M9", 247.366, 127.550],
  ["M9", 247.366, 131.550],
  ["M9", 247.366, 135.550],
  ["M9", 255.366, 163.550],
  ["M9", 255.366, 167.550],
  ["M9", 255.366, 171.550],
  ["M9", 255.366, 175.550],
  ["M9", 247.366, 163.550],
  ["M9", 247.366, 167.550],
  ["M9", 247.366, 171.550],
  ["M9", 247.366, 175.550],
  ["M9", 255.366, 203.550],
  ["M9", 255.366, 207.550],
  ["M9", 255.366, 211.550],
  ["M9", 255.366, 215.550],
  ["M9", 247.366, 203.550],
  ["M9", 247.366, 207.550],
  ["M9", 247.366, 211.550],
  ["M9", 247.366, 215.550],
  ["M9", 255.366, 243.550],
  ["M9", 255.366, 247.550],
  ["M9", 255.366, 251.550],
  ["M9", 255.366, 255.550],
  ["M9", 247.366, 243.550],
  ["M9", 247.366, 247.550],
  ["M9", 247.366, 251.550],
  ["M9", 247.366, 255.550],
  ["M9", 255.366, 283.550],
  ["M9", 255.366, 287.550],
  ["M9", 255.366, 291.550],
  ["M9", 255.366, 295.550],
  ["M9", 247.366, 283.550],
  ["M9", 247.366, 287.550],
  ["M9", 247.366, 291.550],
  ["M9", 247.366, 295.550],
  ["M9", 255.366, 323.550],
  ["M9", 255.366, 327.550],
  ["M9", 255.366, 331.550],
  ["M9", 255.366, 335.550],
  ["M9", 247.366, 323.550],
  ["M9", 247.366, 327.550],
  ["M9", 247.366, 331.550],
  ["M9", 247.366, 335.550],
  ["M9", 295.366, 3.550],
  ["M9", 295.366, 7.550],
  ["M9", 295.366, 11.550],
  ["M9", 295.366, 15.550],
  ["M9", 287.366, 3.550],
  ["M9", 287.366, 7.550],
  ["M9", 287.366, 11.550],
  ["M9", 287.366, 15.550],
  ["M9", 295.366, 43.550],
  ["M9", 295.366, 47.550],
  ["M9", 295.366, 51.550],
  ["M9", 295.366, 55.550],
  ["M9", 287.366, 43.550],
  ["M9", 287.366, 47.550],
  ["M9", 287.366, 51.550],
  ["M9", 287.366, 55.550],
  ["M9", 295.366, 83.550],
  ["M9", 295.366, 87.550],
  ["M9", 295.366, 91.550],
  ["M9", 295.366, 95.550],
  ["M9", 287.366, 83.550],
  ["M9", 287.366, 87.550],
  ["M9", 287.366, 91.550],
  ["M9", 287.366, 95.550],
  ["M9", 295.366, 123.550],
  ["M9", 295.366, 127.550],
  ["M9", 295.366, 131.550],
  ["M9", 295.366, 135.550],
  ["M9", 287.366, 123.550],
  ["M9", 287.366, 127.550],
  ["M9", 287.366, 131.550],
  ["M9", 287.366, 135.550],
  ["M9", 295.366, 163.550],
  ["M9", 295.366, 167.550],
  ["M9", 295.366, 171.550],
  ["M9", 295.366, 175.550],
  ["M9", 287.366, 163.550],
  ["M9", 287.366, 167.550],
  ["M9", 287.366, 171.550],
  ["M9", 287.366, 175.550],
  ["M9", 295.366, 203.550],
  ["M9", 295.366, 207.550],
  ["M9", 295.366, 211.550],
  ["M9", 295.366, 215.550],
  ["M9", 287.366, 203.550],
  ["M9", 287.366, 207.550],
  ["M9", 287.366, 211.550],
  ["M9", 287.366, 215.550],
  ["M9", 295.366, 243.550],
  ["M9", 295.366, 247.550],
  ["M9", 295.366, 251.550],
  ["M9", 295.366, 255.550],
  ["M9", 287.366, 243.550],
  ["M9", 287.366, 247.550],
  ["M9", 287.366, 251.550],
  ["M9", 287.366, 255.550],
  ["M9", 295.366, 283.550],
  ["M9", 295.366, 287.550],
  ["M9", 295.366, 291.550],
  ["M9", 295.366, 295.550],
  ["M9", 287.366, 283.550],
  ["M9", 287.366, 287.550],
  ["M9", 287.366, 291.550],
  ["M9", 287.366, 295.550],
  ["M9", 295.366, 323.550],
  ["M9", 295.366, 327.550],
  ["M9", 295.366, 331.550],
  ["M9", 295.366, 335.550],
  ["M9", 287.366, 323.550],
  ["M9", 287.366, 327.550],
  ["M9", 287.366, 331.550],
  ["M9", 287.366, 335.550],
  ["M9", 335.366, 3.550],
  ["M9", 335.366, 7.550],
  ["M9", 335.366, 11.550],
  ["M9", 335.366, 15.550],
  ["M9", 327.366, 3.550],
  ["M9", 327.366, 7.550],
  ["M9", 327.366, 11.550],
  ["M9", 327.366, 15.550],
  ["M9", 335.366, 43.550],
  ["M9", 335.366, 47.550],
  ["M9", 335.366, 51.550],
  ["M9", 335.366, 55.550],
  ["M9", 327.366, 43.550],
  ["M9", 327.366, 47.550],
  ["M9", 327.366, 51.550],
  ["M9", 327.366, 55.550],
  ["M9", 335.366, 83.550],
  ["M9", 335.366, 87.550],
  ["M9", 335.366, 91.550],
  ["M9", 335.366, 95.550],
  ["M9", 327.366, 83.550],
  ["M9", 327.366, 87.550],
  ["M9", 327.366, 91.550],
  ["M9", 327.366, 95.550],
  ["M9", 335.366, 123.550],
  ["M9", 335.366, 127.550],
  ["M9", 335.366, 131.550],
  ["M9", 335.366, 135.550],
  ["M9", 327.366, 123.550],
  ["M9", 327.366, 127.550],
  ["M9", 327.366, 131.550],
  ["M9", 327.366, 135.550],
  ["M9", 335.366, 163.550],
  ["M9", 335.366, 167.550],
  ["M9", 335.366, 171.550],
  ["M9", 335.366, 175.550],
  ["M9", 327.366, 163.550],
  ["M9", 327.366, 167.550],
  ["M9", 327.366, 171.550],
  ["M9", 327.366, 175.550],
  ["M9", 335.366, 203.550],
  ["M9", 335.366, 207.550],
  ["M9", 335.366, 211.550],
  ["M9", 335.366, 215.550],
  ["M9", 327.366, 203.550],
  ["M9", 327.366, 207.550],
  ["M9", 327.366, 211.550],
  ["M9", 327.366, 215.550],
  ["M9", 335.366, 243.550],
  ["M9", 335.366, 247.550],
  ["M9", 335.366, 251.550],
  ["M9", 335.366, 255.550],
  ["M9", 327.366, 243.550],
  ["M9", 327.366, 247.550],
  ["M9", 327.366, 251.550],
  ["M9", 327.366, 255.550],
  ["M9", 335.366, 283.550],
  ["M9", 335.366, 287.550],
  ["M9", 335.366, 291.550],
  ["M9", 335.366, 295.550],
  ["M9", 327.366, 283.550],
  ["M9", 327.366, 287.550],
  ["M9", 327.366, 291.550],
  ["M9", 327.366, 295.550],
  ["M9", 335.366, 323.550],
  ["M9", 335.366, 327.550],
  ["M9", 335.366, 331.550],
  ["M9", 335.366, 335.550],
  ["M9", 327.366, 323.550],
  ["M9", 327.366, 327.550],
  ["M9", 327.366, 331.550],
  ["M9", 327.366, 335.550],
  ["M9", 375.366, 3.550],
  ["M9", 375.366, 7.550],
  ["M9", 375.366, 11.550],
  ["M9", 375.366, 15.550],
  ["M9", 367.366, 3.550],
  ["M9", 367.366, 7.550],
  ["M9", 367.366, 11.550],
  ["M9", 367.366, 15.550],
  ["M9", 375.366, 43.550],
  ["M9", 375.366, 47.550],
  ["M9", 375.366, 51.550],
  ["M9", 375.366, 55.550],
  ["M9", 367.366, 43.550],
  ["M9", 367.366, 47.550],
  ["M9", 367.366, 51.550],
  ["M9", 367.366, 55.550],
  ["M9", 375.366, 83.550],
  ["M9", 375.366, 87.550],
  ["M9", 375.366, 91.550],
  ["M9", 375.366, 95.550],
  ["M9", 367.366, 83.550],
  ["M9", 367.366, 87.550],
  ["M9", 367.366, 91.550],
  ["M9", 367.366, 95.550],
  ["M9", 375.366, 123.550],
  ["M9", 375.366, 127.550],
  ["M9", 375.366, 131.550],
  ["M9", 375.366, 135.550],
  ["M9", 367.366, 123.550],
  ["M9", 367.366, 127.550],
  ["M9", 367.366, 131.550],
  ["M9", 367.366, 135.550],
  ["M9", 375.366, 163.550],
  ["M9", 375.366, 167.550],
  ["M9", 375.366, 171.550],
  ["M9", 375.366, 175.550],
  ["M9", 367.366, 163.550],
  ["M9", 367.366, 167.550],
  ["M9", 367.366, 171.550],
  ["M9", 367.366, 175.550],
  ["M9", 375.366, 203.550],
  ["M9", 375.366, 207.550],
  ["M9", 375.366, 211.550],
  ["M9", 375.366, 215.550],
  ["M9", 367.366, 203.550],
  ["M9", 367.366, 207.550],
  ["M9", 367.366, 211.550],
  ["M9", 367.366, 215.550],
  ["M9", 375.366, 243.550],
  ["M9", 375.366, 247.550],
  ["M9", 375.366, 251.550],
  ["M9", 375.366, 255.550],
  ["M9", 367.366, 243.550],
  ["M9", 367.366, 247.550],
  ["M9", 367.366, 251.550],
  ["M9", 367.366, 255.550],
  ["M9", 375.366, 283.550],
  ["M9", 375.366, 287.550],
  ["M9", 375.366, 291.550],
  ["M9", 375.366, 295.550],
  ["M9", 367.366, 283.550],
  ["M9", 367.366, 287.550],
  ["M9", 367.366, 291.550],
  ["M9", 367.366, 295.550],
  ["M9", 375.366, 323.550],
  ["M9", 375.366, 327.550],
  ["M9", 375.366, 331.550],
  ["M9", 375.366, 335.550],
  ["M9", 367.366, 323.550],
  ["M9", 367.366, 327.550],
  ["M9", 367.366, 331.550],
  ["M9", 367.366, 335.550],
]
sources.VSS = [
  ["M9", 35.366, 23.550],
  ["M9", 35.366, 27.550],
  ["M9", 35.366, 31.550],
  ["M9", 35.366, 35.550],
  ["M9", 27.366, 23.550],
  ["M9", 27.366, 27.550],
  ["M9", 27.366, 31.550],
  ["M9", 27.366, 35.550],
  ["M9", 35.366, 63.550],
  ["M9", 35.366, 67.550],
  ["M9", 35.366, 71.550],
  ["M9", 35.366, 75.550],
  ["M9", 27.366, 63.550],
  ["M9", 27.366, 67.550],
  ["M9", 27.366, 71.550],
  ["M9", 27.366, 75.550],
  ["M9", 35.366, 103.550],
  ["M9", 35.366, 107.550],
  ["M9", 35.366, 111.550],
  ["M9", 35.366, 115.550],
  ["M9", 27.366, 103.550],
  ["M9", 27.366, 107.550],
  ["M9", 27.366, 111.550],
  ["M9", 27.366, 115.550],
  ["M9", 35.366, 143.550],
  ["M9", 35.366, 147.550],
  ["M9", 35.366, 151.550],
  ["M9", 35.366, 155.550],
  ["M9", 27.366, 143.550],
  ["M9", 27.366, 147.550],
  ["M9", 27.366, 151.550],
  ["M9", 27.366, 155.550],
  ["M9", 35.366, 183.550],
  ["M9", 35.366, 187.550],
  ["M9", 35.366, 191.550],
  ["M9", 35.366, 195.550],
  ["M9", 27.366, 183.550],
  ["M9", 27.366, 187.550],
  ["M9", 27.366, 191.550],
  ["M9", 27.366, 195.550],
  ["M9", 35.366, 223.550],
  ["M9", 35.366, 227.550],
  ["M9", 35.366, 231.550],
  ["M9", 35.366, 235.550],
  ["M9", 27.366, 223.550],
  ["M9", 27.366, 227.550],
  ["M9", 27.366, 231.550],
  ["M9", 27.366, 235.550],
  ["M9", 35.366, 263.550],
  ["M9", 35.366, 267.550],
  ["M9", 35.366, 271.550],
  ["M9", 35.366, 275.550],
  ["M9", 27.366, 263.550],
  ["M9", 27.366, 267.550],
  ["M9", 27.366, 271.550],
  ["M9", 27.366, 275.550],
  ["M9", 35.366, 303.550],
  ["M9", 35.366, 307.550],
  ["M9", 35.366, 311.550],
  ["M9", 35.366, 315.550],
  ["M9", 27.366, 303.550],
  ["M9", 27.366, 307.550],
  ["M9", 27.366, 311.550],
  ["M9", 27.366, 315.550],
  ["M9", 35.366, 343.550],
  ["M9", 35.366, 347.550],
  ["M9", 35.366, 351.550],
  ["M9", 35.366, 355.550],
  ["M9", 27.366, 343.550],
  ["M9", 27.366, 347.550],
  ["M9", 27.366, 351.550],
  ["M9", 27.366, 355.550],
  ["M9", 75.366, 23.550],
  ["M9", 75.366, 27.550],
  ["M9", 75.366, 31.550],
  ["M9", 75.366, 35.550],
  ["M9", 67.366, 23.550],
  ["M9", 67.366, 27.550],
  ["M9", 67.366, 31.550],
  ["M9", 67.366, 35.550],
  ["M9", 75.366, 63.550],
  ["M9", 75.366, 67.550],
  ["M9", 75.366, 71.550],
  ["M9", 75.366, 75.550],
  ["M9", 67.366, 63.550],
  ["M9", 67.366, 67.550],
  ["M9", 67.366, 71.550],
  ["M9", 67.366, 75.550],
  ["M9", 75.366, 103.550],
  ["M9", 75.366, 107.550],
  ["M9", 75.366, 111.550],
  ["M9", 75.366, 115.550],
  ["M9", 67.366, 103.550],
  ["M9", 67.366, 107.550],
  ["M9", 67.366, 111.550],
  ["M9", 67.366, 115.550],
  ["M9", 75.366, 143.550],
  ["M9", 75.366, 147.550],
  ["M9", 75.366, 151.550],
  ["M9", 75.366, 155.550],
  ["M9", 67.366, 143.550],
  ["M9", 67.366, 147.550],
  ["M9", 67.366, 151.550],
  ["M9", 67.366, 155.550],
  ["M9", 75.366, 183.550],
  ["M9", 75.366, 187.550],
  ["M9", 75.366, 191.550],
  ["M9", 75.366, 195.550],
  ["M9", 67.366, 183.550],
  ["M9", 67.366, 187.550],
  ["M9", 67.366, 191.550],
  ["M9", 67.366, 195.550],
  ["M9", 75.366, 223.550],
  ["M9", 75.366, 227.550],
  ["M9", 75.366, 231.550],
  ["M9", 75.366, 235.550],
  ["M9", 67.366, 223.550],
  ["M9", 67.366, 227.550],
  ["M9", 67.366, 231.550],
  ["M9", 67.366, 235.550],
  ["M9", 75.366, 263.550],
  ["M9", 75.366, 267.550],
  ["M9", 75.366, 271.550],
  ["M9", 75.366, 275.550],
  ["M9", 67.366, 263.550],
  ["M9", 67.366, 267.550],
  ["M9", 67.366, 271.550],
  ["M9", 67.366, 275.550],
  ["M9", 75.366, 303.550],
  ["M9", 75.366, 307.550],
  ["M9", 75.366, 311.550],
  ["M9", 75.366, 315.550],
  ["M9", 67.366, 303.550],
  ["M9", 67.366, 307.550],
  ["M9", 67.366, 311.550],
  ["M9", 67.366, 315.550],
  ["M9", 75.366, 343.550],
  ["M9", 75.366, 347.550],
  ["M9", 75.366, 351.550],
  ["M9", 75.366, 355.550],
  ["M9", 67.366, 343.550],
  ["M9", 67.366, 347.550],
  ["M9", 67.366, 351.550],
  ["M9", 67.366, 355.550],
  ["M9", 115.366, 23.550],
  ["M9", 115.366, 27.550],
  ["M9", 115.366, 31.550],
  ["M9", 115.366, 35.550],
  ["M9", 107.366, 23.550],
  ["M9", 107.366, 27.550],
  ["M9", 107.366, 31.550],
  ["M9", 107.366, 35.550],
  ["M9", 115.366, 63.550],
  ["M9", 115.366, 67.550],
  ["M9", 115.366, 71.550],
  ["M9", 115.366, 75.550],
  ["M9", 107.366, 63.550],
  ["M9", 107.366, 67.550],
  ["M9", 107.366, 71.550],
  ["M9", 107.366, 75.550],
  ["M9", 115.366, 103.550],
  ["M9", 115.366, 107.550],
  ["M9", 115.366, 111.550],
  ["M9", 115.366, 115.550],
  ["M9", 107.366, 103.550],
  ["M9", 107.366, 107.550],
  ["M9", 107.366, 111.550],
  ["M9", 107.366, 115.550],
  ["M9", 115.366, 143.550],
  ["M9", 115.366, 147.550],
  ["M9", 115.366, 151.550],
  ["M9", 115.366, 155.550],
  ["M9", 107.366, 143.550],
  ["M9", 107.366, 147.550],
  ["M9", 107.366, 151.550],
  ["M9", 107.366, 155.550],
  ["M9", 115.366, 183.550],
  ["M9", 115.366, 187.550],
  ["M9", 115.366, 191.550],
  ["M9", 115.366, 195.550],
  ["M9", 107.366, 183.550],
  ["M9", 107.366, 187.550],
  ["M9", 107.366, 191.550],
  ["M9", 107.366, 195.550],
  ["M9", 115.366, 223.550],
  ["M9", 115.366, 227.550],
  ["M9", 115.366, 231.550],
  ["M9", 115.366, 235.550],
  ["M9", 107.366, 223.550],
  ["M9", 107.366, 227.550],
  ["M9", 107.366, 231.550],
  ["M9", 107.366, 235.550],
  ["M9", 115.366, 263.550],
  ["M9", 115.366, 267.550],
  ["M9", 115.366, 271.550],
  ["M9", 115.366, 275.550],
  ["M9", 107.366, 263.550],
  ["M9", 107.366, 267.550],
  ["M9", 107.366, 271.550],
  ["M9", 107.366, 275.550],
  ["M9", 115.366, 303.550],
  ["M9", 115.366, 307.550],
  ["M9", 115.366, 311.550],
  ["M9", 115.366, 315.550],
  ["M9", 107.366, 303.550],
  ["M9", 107.366, 307.550],
  ["M9", 107.366, 311.550],
  ["M9", 107.366, 315.550],
  ["M9", 115.366, 343.550],
  ["M9", 115.366, 347.550],
  ["M9", 115.366, 351.550],
  ["M9", 115.366, 355.550],
  ["M9", 107.366, 343.550],
  ["M9", 107.366, 347.550],
  ["M9", 107.366, 351.550],
  ["M9", 107.366, 355.550],
  ["M9", 155.366, 23.550],
  ["M9", 155.366, 27.550],
  ["M9", 155.366, 31.550],
  ["M9", 155.366, 35.550],
  ["M9", 147.366, 23.550],
  ["M9", 147.366, 27.550],
  ["M9", 147.366, 31.550],
  ["M9", 147.366, 35.550],
  ["M9", 155.366, 63.550],
  ["M9", 155.366, 67.550],
  ["M9", 155.366, 71.550],
  ["M9", 155.366, 75.550],
  ["M9", 147.366, 63.550],
  ["M9", 147.366, 67.550],
  ["M9", 147.366, 71.550],
  ["M9", 147.366, 75.550],
  ["M9", 155.366, 103.550],
  ["M9", 155.366, 107.550],
  ["M9", 155.366, 111.550],
  ["M9", 155.366, 115.550],
  ["M9", 147.366, 103.550],
  ["M9", 147.366, 107.550],
  ["M9", 147.366, 111.550],
  ["M9", 147.366, 115.550],
  ["M9", 155.366, 143.550],
  ["M9", 155.366, 147.550],
  ["M9", 155.366, 151.550],
  ["M9", 155.366, 155.550],
  ["M9", 147.366, 143.550],
  ["M9", 147.366, 147.550],
  ["M9", 147.366, 151.550],
  ["M9", 147.366, 155.550],
  ["M9", 155.366, 183.550],
  ["M9", 155.366, 187.550],
  ["M9", 155.366, 191.550],
  ["M9", 155.366, 195.550],
  ["M9", 147.366, 183.550],
  ["M9", 147.366, 187.550],
  ["M9", 147.366, 191.550],
  ["M9", 147.366, 195.550],
  ["M9", 155.366, 223.550],
  ["M9", 155.366, 227.550],
  ["M9", 155.366, 231.550],
  ["M9", 155.366, 235.550],
  ["M9", 147.366, 223.550],
  ["M9", 147.366, 227.550],
  ["M9", 147.366, 231.550],
  ["M9", 147.366, 235.550],
  ["M9", 155.366, 263.550],
  ["M9", 155.366, 267.550],
  ["M9", 155.366, 271.550],
  ["M9", 155.366, 275.550],
  ["M9", 147.366, 263.550],
  ["M9", 147.366, 267.550],
  ["M9", 147.366, 271.550],
  ["M9", 147.366, 275.550],
  ["M9", 155.366, 303.550],
  ["M9", 155.366, 307.550],
  ["M9", 155.366, 311.550],
  ["M9", 155.366, 315.550],
  ["M9", 147.366, 303.550],
  ["M9", 147.366, 307.550],
  ["M9", 147.366, 311.550],
  ["M9", 147.366, 315.550],
  ["M9", 155.366, 343.550],
  ["M9", 155.366, 347.550],
  ["M9", 155.366, 351.550],
  ["M9", 155.366, 355.550],
  ["M9", 147.366, 343.550],
  ["M9", 147.366, 347.550],
  ["M9", 147.366, 351.550],
  ["M9", 147.366, 355.550],
  ["M9", 195.366, 23.550],
  ["M9", 195.366, 27.550],
  ["M9", 195.366, 31.550],
  ["M9", 195.366, 35.550],
  ["M9", 187.366, 23.550],
  ["M9", 187.366, 27.550],
  ["M9", 187.366, 31.550],
  ["M9", 187.366, 35.550],
  ["M9", 195.366, 63.550],
  ["M9", 195.366, 67.550],
  ["M9", 195.366, 71.550],
  ["M9", 195.366, 75.550],
  ["M9", 187.366, 63.550],
  ["M9", 187.366, 67.550],
  ["M9", 187.366, 71.550],
  ["M9", 187.366, 75.550],
  ["M9", 195.366, 103.550],
  ["M9", 195.366, 107.550],
  ["M9", 195.366, 111.550],
  ["M9", 195.366, 115.550],
  ["M9", 187.366, 103.550],
  ["M9", 187.366, 107.550],
  ["M9", 187.366, 111.550],
  ["M9", 187.366, 115.550],
  ["M9", 195.366, 143.550],
  ["M9", 195.366, 147.550],
  ["M9", 195.366, 151.550],
  ["M9", 195.366, 155.550],
  ["M9", 187.366, 143.550],
  ["M9", 187.366, 147.550],
  ["M9", 187.366, 151.550],
  ["M9", 187.366, 155.550],
  ["M9", 195.366, 183.550],
  ["M9", 195.366, 187.550],
  ["M9", 195.366, 191.550],
  ["M9", 195.366, 195.550],
  ["M9", 187.366, 183.550],
  ["M9", 187.366, 187.550],
  ["M9", 187.366, 191.550],
  ["M9", 187.366, 195.550],
  ["M9", 195.366, 223.550],
  ["M9", 195.366, 227.550],
  ["M9", 195.366, 231.550],
  ["M9", 195.366, 235.550],
  ["M9", 187.366, 223.550],
  ["M9", 187.366, 227.550],
  ["M9", 187.366, 231.550],
  ["M9", 187.366, 235.550],
  ["M9", 195.366, 263.550],
  ["M9", 195.366, 267.550],
  ["M9", 195.366, 271.550],
  ["M9", 195.366, 275.550],
  ["M9", 187.366, 263.550],
  ["M9", 187.366, 267.550],
  ["M9", 187.366, 271.550],
  ["M9", 187.366, 275.550],
  ["M9", 195.366, 303.550],
  ["M9", 195.366, 307.550],
  ["M9", 195.366, 311.550],
  ["M9", 195.366, 315.550],
  ["M9", 187.366, 303.550],
  ["M9", 187.366, 307.550],
  ["M9", 187.366, 311.550],
  ["M9", 187.366, 315.550],
  ["M9", 195.366, 343.550],
  ["M9", 195.366, 347.550],
  ["M9", 195.366, 351.550],
  ["M9", 195.366, 355.550],
  ["M9", 187.366, 343.550],
  ["M9", 187.366, 347.550],
  ["M9", 187.366, 351.550],
  ["M9", 187.366, 355.550],
  ["M9", 235.366, 23.550],
  ["M9", 235.366, 27.550],
  ["M9", 235.366, 31.550],
  ["M9", 235.366, 35.550],
  ["M9", 227.366, 23.550],
  ["M9", 227.366, 27.550],
  ["M9", 227.366, 31.550],
  ["M9", 227.366, 35.550],
  ["M9", 235.366, 63.550],
  ["M9", 235.366, 67.550],
  ["M9", 235.366, 71.550],
  ["M9", 235.366, 75.550],
  ["M9", 227.366, 63.550],
  ["M9", 227.366, 67.550],
  ["M9", 227.366, 71.550],
  ["M9", 227.366, 75.550],
  ["M9", 235.366, 103.550],
  ["M9", 235.366, 107.550],
  ["M9", 235.366, 111.550],
  ["M9", 235.366, 115.550],
  ["M9", 227.366, 103.550],
  ["M9", 227.366, 107.550],
  ["M9", 227.366, 111.550],
  ["M9", 227.366, 115.550],
  ["M9", 235.366, 143.550],
  ["M9", 235.366, 147.550],
  ["M9", 235.366, 151.550],
  ["M9", 235.366, 155.550],
  ["M9", 227.366, 143.550],
  ["M9", 227.366, 147.550],
  ["M9", 227.366, 151.550],
  ["M9", 227.366, 155.550],
  ["M9", 235.366, 183.550],
  ["M9", 235.366, 187.550],
  ["M9", 235.366, 191.550],
  ["M9", 235.366, 195.550],
  ["M9", 227.366, 183.550],
  ["M9", 227.366, 187.550],
  ["M9", 227.366, 191.550],
  ["M9", 227.366, 195.550],
  ["M9", 235.366, 223.550],
  ["M9", 235.366, 227.550],
  ["M9", 235.366, 231.550],
  ["M9", 235.366, 235.550],
  ["M9", 227.366, 223.550],
  ["M9", 227.366, 227.550],
  ["M9", 227.366, 231.550],
  ["M9", 227.366, 235.550],
  ["M9", 235.366, 263.550],
  ["M9", 235.366, 267.550],
  ["M9", 235.366, 271.550],
  ["M9", 235.366, 275.550],
  ["M9", 227.366, 263.550],
  ["M9", 227.366, 267.550],
  ["M9", 227.366, 271.550],
  ["M9", 227.366, 275.550],
  ["M9", 235.366, 303.550],
  ["M9", 235.366, 307.550],
  ["M9", 235.366, 311.550],
  ["M9", 235.366, 315.550],
  ["M9", 227.366, 303.550],
  ["M9", 227.366, 307.550],
  ["M9", 227.366, 311.550],
  ["M9", 227.366, 315.550],
  ["M9", 235.366, 343.550],
  ["M9", 235.366, 347.550],
  ["M9", 235.366, 351.550],
  ["M9", 235.366, 355.550],
  ["M9", 227.366, 343.550],
  ["M9", 227.366, 347.550],
  ["M9", 227.366, 351.550],
  ["M9", 227.366, 355.550],
  ["M9", 275.366, 23.550],
  ["M9", 275.366, 27.550],
  ["M9", 275.366, 31.550],
  ["M9", 275.366, 35.550],
  ["M9", 267.366, 23.550],
  ["M9", 267.366, 27.550],
  ["M9", 267.366, 31.550],
  ["M9", 267.366, 35.550],
  ["M9", 275.366, 63.550],
  ["M9", 275.366, 67.550],
  ["M9", 275.366, 71.550],
  ["M9", 275.366, 75.550],
  ["M9", 267.366, 63.550],
  ["M9", 267.366, 67.550],
  ["M9", 267.366, 71.550],
  ["M9", 267.366, 75.550],
  ["M9", 275.366, 103.550],
  ["M9", 275.366, 107.550],
  ["M9", 275.366, 111.550],
  ["M9", 275.366, 115.550],
  ["M9", 267.366, 103.550],
  ["M9", 267.366, 107.550],
  ["M9", 267.366, 111.550],
  ["M9", 267.366, 115.550],
  ["M9", 275.366, 143.550],
  ["M9", 275.366, 147.550],
  ["M9", 275.366, 151.550],
  ["M9", 275.366, 155.550],
  ["M9", 267.366, 143.550],
  ["M9", 267.366, 147.550],
  ["M9", 267.366, 151.550],
  ["M9", 267.366, 155.550],
  ["M9", 275.366, 183.550],
  ["M9", 275.366, 187.550],
  ["M9", 275.366, 191.550],
  ["M9", 275.366, 195.550],
  ["M9", 267.366, 183.550],
  ["M9", 267.366, 187.550],
  ["M9", 267.366, 191.550],
  ["M9", 267.366, 195.550],
  ["M9", 275.366, 223.550],
  ["M9", 275.366, 227.550],
  ["M9", 275.366, 231.550],
  ["M9", 275.366, 235.550],
  ["M9", 267.366, 223.550],
  ["M9", 267.366, 227.550],
  ["M9", 267.366, 231.550],
  ["M9", 267.366, 235.550],
  ["M9", 275.366, 263.550],
  ["M9", 275.366, 267.550],
  ["M9", 275.366, 271.550],
  ["M9", 275.366, 275.550],
  ["M9", 267.366, 263.550],
  ["M9", 267.366, 267.550],
  ["M9", 267.366, 271.550],
  ["M9", 267.366, 275.550],
  ["M9", 275.366, 303.550],
  ["M9", 275.366, 307.550],
  ["M9", 275.366, 311.550],
  ["M9", 275.366, 315.550],
  ["M9", 267.366, 303.550],
  ["M9", 267.366, 307.550],
  ["M9", 267.366, 311.550],
  ["M9", 267.366, 315.550],
  ["M9", 275.366, 343.550],
  ["M9", 275.366, 347.550],
  ["M9", 275.366, 351.550],
  ["M9", 275.366, 355.550],
  ["M9", 267.366, 343.550],
  ["M9", 267.366, 347.550],
  ["M9", 267.366, 351.550],
  ["M9", 267.366, 355.550],
  ["M9", 315.366, 23.550],
  ["M9", 315.366, 27.550],
  ["M9", 315.366, 31.550],
  ["M9", 315.366, 35.550],
  ["M9", 307.366, 23.550],
  ["M9", 307.366, 27.550],
  ["M9", 307.366, 31.550],
  ["M9", 307.366, 35.550],
  ["M9", 315.366, 63.550],
  ["M9", 315.366, 67.550],
  ["M9", 315.366, 71.550],
  ["M9", 315.366, 75.550],
  ["M9", 307.366, 63.550],
  ["M9", 307.366, 67.550],
  ["M9", 307.366, 71.550],
  ["M9", 307.366, 75.550],
  ["M9", 315.366, 103.550],
  ["M9", 315.366, 107.550],
  ["M9", 315.366, 111.550],
  ["M9", 315.366, 115.550],
  ["M9", 307.366, 103.550],
  ["M9", 307.366, 107.550],
  ["M9", 307.366, 111.550],
  ["M9", 307.366, 115.550],
  ["M9", 315.366, 143.550],
  ["M9", 315.366, 147.550],
  ["M9", 315.366, 151.550],
  ["M9", 315.366, 155.550],
  ["M9", 307.366, 143.550],
  ["M9", 307.366, 147.550],
  ["M9", 307.366, 151.550],
  ["M9", 307.366, 155.550],
  ["M9", 315.366, 183.550],
  ["M9", 315.366, 187.550],
  ["M9", 315.366, 191.550],
  ["M9", 315.366, 195.550],
  ["M9", 307.366, 183.550],
  ["M9", 307.366, 187.550],
  ["M9", 307.366, 191.550],
  ["M9", 307.366, 195.550],
  ["M9", 315.366, 223.550],
  ["M9", 315.366, 227.550],
  ["M9", 315.366, 231.550],
  ["M9", 315.366, 235.550],
  ["M9", 307.366, 223.550],
  ["M9", 307.366, 227.550],
  ["M9", 307.366, 231.550],
  ["M9", 307.366, 235.550],
  ["M9", 315.366, 263.550],
  ["M9", 315.366, 267.550],
  ["M9", 315.366, 271.550],
  ["M9", 315.366, 275.550],
  ["M9", 307.366, 263.550],
  ["M9", 307.366, 267.550],
  ["M9", 307.366, 271.550],
  ["M9", 307.366, 275.550],
  ["M9", 315.366, 303.550],
  ["M9", 315.366, 307.550],
  ["M9", 315.366, 311.550],
  ["M9", 315.366, 315.550],
  ["M9", 307.366, 303.550],
  ["M9", 307.366, 307.550],
  ["M9", 307.366, 311.550],
  ["M9", 307.366, 315.550],
  ["M9", 315.366, 343.550],
  ["M9", 315.366, 347.550],
  ["M9", 315.366, 351.550],
  ["M9", 315.366, 355.550],
  ["M9", 307.366, 343.550],
  ["M9", 307.366, 347.550],
  ["M9", 307.366, 351.550],
  ["M9", 307.366, 355.550],
  ["M9", 355.366, 23.550],
  ["M9", 355.366, 27.550],
  ["M9", 355.366, 31.550],
  ["M9", 355.366, 35.550],
  ["M9", 347.366, 23.550],
  ["M9", 347.366, 27.550],
  ["M9", 347.366, 31.550],
  ["M9", 347.366, 35.550],
  ["M9", 355.366, 63.550],
  ["M9", 355.366, 67.550],
  ["M9", 355.366, 71.550],
  ["M9", 355.366, 75.550],
  ["M9", 347.366, 63.550],
  ["M9", 347.366, 67.550],
  ["M9", 347.366, 71.550],
  ["M9", 347.366, 75.550],
  ["M9", 355.366, 103.550],
  ["M9", 355.366, 107.550],
  ["M9", 355.366, 111.550],
  ["M9", 355.366, 115.550],
  ["M9", 347.366, 103.550],
  ["M9", 347.366, 107.550],
  ["M9", 347.366, 111.550],
  ["M9", 347.366, 115.550],
  ["M9", 355.366, 143.550],
  ["M9", 355.366, 147.550],
  ["M9", 355.366, 151.550],
  ["M9", 355.366, 155.550],
  ["M9", 347.366, 143.550],
  ["M9", 347.366, 147.550],
  ["M9", 347.366, 151.550],
  ["M9", 347.366, 155.550],
  ["M9", 355.366, 183.550],
  ["M9", 355.366, 187.550],
  ["M9", 355.366, 191.550],
  ["M9", 355.366, 195.550],
  ["M9", 347.366, 183.550],
  ["M9", 347.366, 187.550],
  ["M9", 347.366, 191.550],
  ["M9", 347.366, 195.550],
  ["M9", 355.366, 223.550],
  ["M9", 355.366, 227.550],
  ["M9", 355.366, 231.550],
  ["M9", 355.366, 235.550],
  ["M9", 347.366, 223.550],
  ["M9", 347.366, 227.550],
  ["M9", 347.366, 231.550],
  ["M9", 347.366, 235.550],
  ["M9", 355.366, 263.550],
  ["M9", 355.366, 267.550],
  ["M9", 355.366, 271.550],
  ["M9", 355.366, 275.550],
  ["M9", 347.366, 263.550],
  ["M9", 347.366, 267.550],
  ["M9", 347.366, 271.550],
  ["M9", 347.366, 275.550],
  ["M9", 355.366, 303.550],
  ["M9", 355.366, 307.550],
  ["M9", 355.366, 311.550],
  ["M9", 355.366, 315.550],
  ["M9", 347.366, 303.550],
  ["M9", 347.366, 307.550],
  ["M9", 347.366, 311.550],
  ["M9", 347.366, 315.550],
  ["M9", 355.366, 343.550],
  ["M9", 355.366, 347.550],
  ["M9", 355.366, 351.550],
  ["M9", 355.366, 355.550],
  ["M9", 347.366, 343.550],
  ["M9", 347.366, 347.550],
  ["M9", 347.366, 351.550],
  ["M9", 347.366, 355.550],
  ["M9", 395.366, 23.550],
  ["M9", 395.366, 27.550],
  ["M9", 395.366, 31.550],
  ["M9", 395.366, 35.550],
  ["M9", 387.366, 23.550],
  ["M9", 387.366, 27.550],
  ["M9", 387.366, 31.550],
  ["M9", 387.366, 35.550],
  ["M9", 395.366, 63.550],
  ["M9", 395.366, 67.550],
  ["M9", 395.366, 71.550],
  ["M9", 395.366, 75.550],
  ["M9", 387.366, 63.550],
  ["M9", 387.366, 67.550],
  ["M9", 387.366, 71.550],
  ["M9", 387.366, 75.550],
  ["M9", 395.366, 103.550],
  ["M9", 395.366, 107.550],
  ["M9", 395.366, 111.550],
  ["M9", 395.366, 115.550],
  ["M9", 387.366, 103.550],
  ["M9", 387.366, 107.550],
  ["M9", 387.366, 111.550],
  ["M9", 387.366, 115.550],
  ["M9", 395.366, 143.550],
  ["M9", 395.366, 147.550],
  ["M9", 395.366, 151.550],
  ["M9", 395.366, 155.550],
  ["M9", 387.366, 143.550],
  ["M9", 387.366, 147.550],
  ["M9", 387.366, 151.550],
  ["M9", 387.366, 155.550],
  ["M9", 395.366, 183.550],
  ["M9", 395.366, 187.550],
  ["M9", 395.366, 191.550],
  ["M9", 395.366, 195.550],
  ["M9", 387.366, 183.550],
  ["M9", 387.366, 187.550],
  ["M9", 387.366, 191.550],
  ["M9", 387.366, 195.550],
  ["M9", 395.366, 223.550],
  ["M9", 395.366, 227.550],
  ["M9", 395.366, 231.550],
  ["M9", 395.366, 235.550],
  ["M9", 387.366, 223.550],
  ["M9", 387.366, 227.550],
  ["M9", 387.366, 231.550],
  ["M9", 387.366, 235.550],
  ["M9", 395.366, 263.550],
  ["M9", 395.366, 267.550],
  ["M9", 395.366, 271.550],
  ["M9", 395.366, 275.550],
  ["M9", 387.366, 263.550],
  ["M9", 387.366, 267.550],
  ["M9", 387.366, 271.550],
  ["M9", 387.366, 275.550],
  ["M9", 395.366, 303.550],
  ["M9", 395.366, 307.550],
  ["M9", 395.366, 311.550],
  ["M9", 395.366, 315.550],
  ["M9", 387.366, 303.550],
  ["M9", 387.366, 307.550],
  ["M9", 387.366, 311.550],
  ["M9", 387.366, 315.550],
  ["M9", 395.366, 343.550],
  ["M9", 395.366, 347.550],
  ["M9", 395.366, 351.550],
  ["M9", 395.366, 355.550],
  ["M9", 387.366, 343.550],
  ["M9", 387.366, 347.550],
  ["M9", 387.366, 351.550],
  ["M9", 387.366, 355.550],
]
