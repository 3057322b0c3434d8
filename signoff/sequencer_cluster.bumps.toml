# bumps on M9, each rail on a 40 um pitch with 16 um pads, several feed points on the straps under each pad;
# written by scripts/bump_sources.py from the grid stage's bump table and the routed straps
[power]
sources.VDD = [
  ["M9", 18.039, 5.980],
  ["M9", 18.039, 9.980],
  ["M9", 18.039, 13.980],
  ["M9", 18.039, 17.980],
  ["M9", 10.039, 5.980],
  ["M9", 10.039, 9.980],
  ["M9", 10.039, 13.980],
  ["M9", 10.039, 17.980],
  ["M9", 18.039, 45.980],
  ["M9", 18.039, 49.980],
  ["M9", 18.039, 53.980],
  ["M9", 18.039, 57.980],
  ["M9", 10.039, 45.980],
  ["M9", 10.039, 49.980],
  ["M9", 10.039, 53.980],
  ["M9", 10.039, 57.980],
  ["M9", 18.039, 85.980],
  ["M9", 18.039, 89.980],
  ["M9", 18.039, 93.980],
  ["M9", 18.039, 97.980],
  ["M9", 10.039, 85.980],
  ["M9", 10.039, 89.980],
  ["M9", 10.039, 93.980],
  ["M9", 10.039, 97.980],
  ["M9", 18.039, 125.980],
  ["M9", 18.039, 129.980],
  ["M9", 18.039, 133.980],
  ["M9", 18.039, 137.980],
  ["M9", 10.039, 125.980],
  ["M9", 10.039, 129.980],
  ["M9", 10.039, 133.980],
  ["M9", 10.039, 137.980],
  ["M9", 18.039, 165.980],
  ["M9", 18.039, 169.980],
  ["M9", 18.039, 173.980],
  ["M9", 18.039, 177.980],
  ["M9", 10.039, 165.980],
  ["M9", 10.039, 169.980],
  ["M9", 10.039, 173.980],
  ["M9", 10.039, 177.980],
  ["M9", 18.039, 205.980],
  ["M9", 18.039, 209.980],
  ["M9", 18.039, 213.980],
  ["M9", 18.039, 217.980],
  ["M9", 10.039, 205.980],
  ["M9", 10.039, 209.980],
  ["M9", 10.039, 213.980],
  ["M9", 10.039, 217.980],
  ["M9", 18.039, 245.980],
  ["M9", 18.039, 249.980],
  ["M9", 18.039, 253.980],
  ["M9", 18.039, 257.980],
  ["M9", 10.039, 245.980],
  ["M9", 10.039, 249.980],
  ["M9", 10.039, 253.980],
  ["M9", 10.039, 257.980],
  ["M9", 18.039, 285.980],
  ["M9", 18.039, 289.980],
  ["M9", 18.039, 293.980],
  ["M9", 18.039, 297.980],
  ["M9", 10.039, 285.980],
  ["M9", 10.039, 289.980],
  ["M9", 10.039, 293.980],
  ["M9", 10.039, 297.980],
  ["M9", 18.039, 325.980],
  ["M9", 18.039, 329.980],
  ["M9", 18.039, 333.980],
  ["M9", 18.039, 337.980],
  ["M9", 10.039, 325.980],
  ["M9", 10.039, 329.980],
  ["M9", 10.039, 333.980],
  ["M9", 10.039, 337.980],
  ["M9", 58.039, 5.980],
  ["M9", 58.039, 9.980],
  ["M9", 58.039, 13.980],
  ["M9", 58.039, 17.980],
  ["M9", 50.039, 5.980],
  ["M9", 50.039, 9.980],
  ["M9", 50.039, 13.980],
  ["M9", 50.039, 17.980],
  ["M9", 58.039, 45.980],
  ["M9", 58.039, 49.980],
  ["M9", 58.039, 53.980],
  ["M9", 58.039, 57.980],
  ["M9", 50.039, 45.980],
  ["M9", 50.039, 49.980],
  ["M9", 50.039, 53.980],
  ["M9", 50.039, 57.980],
  ["M9", 58.039, 85.980],
  ["M9", 58.039, 89.980],
  ["M9", 58.039, 93.980],
  ["M9", 58.039, 97.980],
  ["M9", 50.039, 85.980],
  ["M9", 50.039, 89.980],
  ["M9", 50.039, 93.980],
  ["M9", 50.039, 97.980],
  ["M9", 58.039, 125.980],
  ["M9", 58.039, 129.980],
  ["M9", 58.039, 133.980],
  ["M9", 58.039, 137.980],
  ["M9", 50.039, 125.980],
  ["M9", 50.039, 129.980],
  ["M9", 50.039, 133.980],
  ["M9", 50.039, 137.980],
  ["M9", 58.039, 165.980],
  ["M9", 58.039, 169.980],
  ["M9", 58.039, 173.980],
  ["M9", 58.039, 177.980],
  ["M9", 50.039, 165.980],
  ["M9", 50.039, 169.980],
  ["M9", 50.039, 173.980],
  ["M9", 50.039, 177.980],
  ["M9", 58.039, 205.980],
  ["M9", 58.039, 209.980],
  ["M9", 58.039, 213.980],
  ["M9", 58.039, 217.980],
  ["M9", 50.039, 205.980],
  ["M9", 50.039, 209.980],
  ["M9", 50.039, 213.980],
  ["M9", 50.039, 217.980],
  ["M9", 58.039, 245.980],
  ["M9", 58.039, 249.980],
  ["M9", 58.039, 253.980],
  ["M9", 58.039, 257.980],
  ["M9", 50.039, 245.980],
  ["M9", 50.039, 249.980],
  ["M9", 50.039, 253.980],
  ["M9", 50.039, 257.980],
  ["M9", 58.039, 285.980],
  ["M9", 58.039, 289.980],
  ["M9", 58.039, 293.980],
  ["M9", 58.039, 297.980],
  ["M9", 50.039, 285.980],
  ["M9", 50.039, 289.980],
  ["M9", 50.039, 293.980],
  ["M9", 50.039, 297.980],
  ["M9", 58.039, 325.980],
  ["M9", 58.039, 329.980],
  ["M9", 58.039, 333.980],
  ["M9", 58.039, 337.980],
  ["M9", 50.039, 325.980],
  ["M9", 50.039, 329.980],
  ["M9", 50.039, 333.980],
  ["M9", 50.039, 337.980],
  ["M9", 98.039, 5.980],
  ["M9", 98.039, 9.980],
  ["M9", 98.039, 13.980],
  ["M9", 98.039, 17.980],
  ["M9", 90.039, 5.980],
  ["M9", 90.039, 9.980],
  ["M9", 90.039, 13.980],
  ["M9", 90.039, 17.980],
  ["M9", 98.039, 45.980],
  ["M9", 98.039, 49.980],
  ["M9", 98.039, 53.980],
  ["M9", 98.039, 57.980],
  ["M9", 90.039, 45.980],
  ["M9", 90.039, 49.980],
  ["M9", 90.039, 53.980],
  ["M9", 90.039, 57.980],
  ["M9", 98.039, 85.980],
  ["M9", 98.039, 89.980],
  ["M9", 98.039, 93.980],
  ["M9", 98.039, 97.980],
  ["M9", 90.039, 85.980],
  ["M9", 90.039, 89.980],
  ["M9", 90.039, 93.980],
  ["M9", 90.039, 97.980],
  ["M9", 98.039, 125.980],
  ["M9", 98.039, 129.980],
  ["M9", 98.039, 133.980],
  ["M9", 98.039, 137.980],
  ["M9", 90.039, 125.980],
  ["M9", 90.039, 129.980],
  ["M9", 90.039, 133.980],
  ["M9", 90.039, 137.980],
  ["M9", 98.039, 165.980],
  ["M9", 98.039, 169.980],
  ["M9", 98.039, 173.980],
  ["M9", 98.039, 177.980],
  ["M9", 90.039, 165.980],
  ["M9", 90.039, 169.980],
  ["M9", 90.039, 173.980],
  ["M9", 90.039, 177.980],
  ["M9", 98.039, 205.980],
  ["M9", 98.039, 209.980],
  ["M9", 98.039, 213.980],
  ["M9", 98.039, 217.980],
  ["M9", 90.039, 205.980],
  ["M9", 90.039, 209.980],
  ["M9", 90.039, 213.980],
  ["M9", 90.039, 217.980],
  ["M9", 98.039, 245.980],
  ["M9", 98.039, 249.980],
  ["M9", 98.039, 253.980],
  ["M9", 98.039, 257.980],
  ["M9", 90.039, 245.980],
  ["M9", 90.039, 249.980],
  ["M9", 90.039, 253.980],
  ["M9", 90.039, 257.980],
  ["M9", 98.039, 285.980],
  ["M9", 98.039, 289.980],
  ["M9", 98.039, 293.980],
  ["M9", 98.039, 297.980],
  ["M9", 90.039, 285.980],
  ["M9", 90.039, 289.980],
  ["M9", 90.039, 293.980],
  ["M9", 90.039, 297.980],
  ["M9", 98.039, 325.980],
  ["M9", 98.039, 329.980],
  ["M9", 98.039, 333.980],
  ["M9", 98.039, 337.980],
  ["M9", 90.039, 325.980],
  ["M9", 90.039, 329.980],
  ["M9", 90.039, 333.980],
  ["M9", 90.039, 337.980],
  ["M9", 138.039, 5.980],
  ["M9", 138.039, 9.980],
  ["M9", 138.039, 13.980],
  ["M9", 138.039, 17.980],
  ["M9", 130.039, 5.980],
  ["M9", 130.039, 9.980],
  ["M9", 130.039, 13.980],
  ["M9", 130.039, 17.980],
  ["M9", 138.039, 45.980],
  ["M9", 138.039, 49.980],
  ["M9", 138.039, 53.980],
  ["M9", 138.039, 57.980],
  ["M9", 130.039, 45.980],
  ["M9", 130.039, 49.980],
  ["M9", 130.039, 53.980],
  ["M9", 130.039, 57.980],
  ["M9", 138.039, 85.980],
  ["M9", 138.039, 89.980],
  ["M9", 138.039, 93.980],
  ["M9", 138.039, 97.980],
  ["M9", 130.039, 85.980],
  ["M9", 130.039, 89.980],
  ["M9", 130.039, 93.980],
  ["M9", 130.039, 97.980],
  ["M9", 138.039, 125.980],
  ["M9", 138.039, 129.980],
  ["M9", 138.039, 133.980],
  ["M9", 138.039, 137.980],
  ["M9", 130.039, 125.980],
  ["M9", 130.039, 129.980],
  ["M9", 130.039, 133.980],
  ["M9", 130.039, 137.980],
  ["M9", 138.039, 165.980],
  ["M9", 138.039, 169.980],
  ["M9", 138.039, 173.980],
  ["M9", 138.039, 177.980],
  ["M9", 130.039, 165.980],
  ["M9", 130.039, 169.980],
  ["M9", 130.039, 173.980],
  ["M9", 130.039, 177.980],
  ["M9", 138.039, 205.980],
  ["M9", 138.039, 209.980],
  ["M9", 138.039, 213.980],
  ["M9", 138.039, 217.980],
  ["M9", 130.039, 205.980],
  ["M9", 130.039, 209.980],
  ["M9", 130.039, 213.980],
  ["M9", 130.039, 217.980],
  ["M9", 138.039, 245.980],
  ["M9", 138.039, 249.980],
  ["M9", 138.039, 253.980],
  ["M9", 138.039, 257.980],
  ["M9", 130.039, 245.980],
  ["M9", 130.039, 249.980],
  ["M9", 130.039, 253.980],
  ["M9", 130.039, 257.980],
  ["M9", 138.039, 285.980],
  ["M9", 138.039, 289.980],
  ["M9", 138.039, 293.980],
  ["M9", 138.039, 297.980],
  ["M9", 130.039, 285.980],
  ["M9", 130.039, 289.980],
  ["M9", 130.039, 293.980],
  ["M9", 130.039, 297.980],
  ["M9", 138.039, 325.980],
  ["M9", 138.039, 329.980],
  ["M9", 138.039, 333.980],
  ["M9", 138.039, 337.980],
  ["M9", 130.039, 325.980],
  ["M9", 130.039, 329.980],
  ["M9", 130.039, 333.980],
  ["M9", 130.039, 337.980],
  ["M9", 178.039, 5.980],
  ["M9", 178.039, 9.980],
  ["M9", 178.039, 13.980],
  ["M9", 178.039, 17.980],
  ["M9", 170.039, 5.980],
  ["M9", 170.039, 9.980],
  ["M9", 170.039, 13.980],
  ["M9", 170.039, 17.980],
  ["M9", 178.039, 45.980],
  ["M9", 178.039, 49.980],
  ["M9", 178.039, 53.980],
  ["M9", 178.039, 57.980],
  ["M9", 170.039, 45.980],
  ["M9", 170.039, 49.980],
  ["M9", 170.039, 53.980],
  ["M9", 170.039, 57.980],
  ["M9", 178.039, 85.980],
  ["M9", 178.039, 89.980],
  ["M9", 178.039, 93.980],
  ["M9", 178.039, 97.980],
  ["M9", 170.039, 85.980],
  ["M9", 170.039, 89.980],
  ["M9", 170.039, 93.980],
  ["M9", 170.039, 97.980],
  ["M9", 178.039, 125.980],
  ["M9", 178.039, 129.980],
  ["M9", 178.039, 133.980],
  ["M9", 178.039, 137.980],
  ["M9", 170.039, 125.980],
  ["M9", 170.039, 129.980],
  ["M9", 170.039, 133.980],
  ["M9", 170.039, 137.980],
  ["M9", 178.039, 165.980],
  ["M9", 178.039, 169.980],
  ["M9", 178.039, 173.980],
  ["M9", 178.039, 177.980],
  ["M9", 170.039, 165.980],
  ["M9", 170.039, 169.980],
  ["M9", 170.039, 173.980],
  ["M9", 170.039, 177.980],
  ["M9", 178.039, 205.980],
  ["M9", 178.039, 209.980],
  ["M9", 178.039, 213.980],
  ["M9", 178.039, 217.980],
  ["M9", 170.039, 205.980],
  ["M9", 170.039, 209.980],
  ["M9", 170.039, 213.980],
  ["M9", 170.039, 217.980],
  ["M9", 178.039, 245.980],
  ["M9", 178.039, 249.980],
  ["M9", 178.039, 253.980],
  ["M9", 178.039, 257.980],
  ["M9", 170.039, 245.980],
  ["M9", 170.039, 249.980],
  ["M9", 170.039, 253.980],
  ["M9", 170.039, 257.980],
  ["M9", 178.039, 285.980],
  ["M9", 178.039, 289.980],
  ["M9", 178.039, 293.980],
  ["M9", 178.039, 297.980],
  ["M9", 170.039, 285.980],
  ["M9", 170.039, 289.980],
  ["M9", 170.039, 293.980],
  ["M9", 170.039, 297.980],
  ["M9", 178.039, 325.980],
  ["M9", 178.039, 329.980],
  ["M9", 178.039, 333.980],
  ["M9", 178.039, 337.980],
  ["M9", 170.039, 325.980],
  ["M9", 170.039, 329.980],
  ["M9", 170.039, 333.980],
  ["M9", 170.039, 337.980],
  ["M9", 218.039, 5.980],
  ["M9", 218.039, 9.980],
  ["M9", 218.039, 13.980],
  ["M9", 218.039, 17.980],
  ["M9", 210.039, 5.980],
  ["M9", 210.039, 9.980],
  ["M9", 210.039, 13.980],
  ["M9", 210.039, 17.980],
  ["M9", 218.039, 45.980],
  ["M9", 218.039, 49.980],
  ["M9", 218.039, 53.980],
  ["M9", 218.039, 57.980],
  ["M9", 210.039, 45.980],
  ["M9", 210.039, 49.980],
  ["M9", 210.039, 53.980],
  ["M9", 210.039, 57.980],
  ["M9", 218.039, 85.980],
  ["M9", 218.039, 89.980],
  ["M9", 218.039, 93.980],
  ["M9", 218.039, 97.980],
  ["M9", 210.039, 85.980],
  ["M9", 210.039, 89.980],
  ["M9", 210.039, 93.980],
  ["M9", 210.039, 97.980],
  ["M9", 218.039, 125.980],
  ["M9", 218.039, 129.980],
  ["M9", 218.039, 133.980],
  ["M9", 218.039, 137.980],
  ["M9", 210.039, 125.980],
  ["M9", 210.039, 129.980],
  ["M9", 210.039, 133.980],
  ["M9", 210.039, 137.980],
  ["M9", 218.039, 165.980],
  ["M9", 218.039, 169.980],
  ["M9", 218.039, 173.980],
  ["M9", 218.039, 177.980],
  ["M9", 210.039, 165.980],
  ["M9", 210.039, 169.980],
  ["M9", 210.039, 173.980],
  ["M9", 210.039, 177.980],
  ["M9", 218.039, 205.980],
  ["M9", 218.039, 209.980],
  ["M9", 218.039, 213.980],
  ["M9", 218.039, 217.980],
  ["M9", 210.039, 205.980],
  ["M9", 210.039, 209.980],
  ["M9", 210.039, 213.980],
  ["M9", 210.039, 217.980],
  ["M9", 218.039, 245.980],
  ["M9", 218.039, 249.980],
  ["M9", 218.039, 253.980],
  ["M9", 218.039, 257.980],
  ["M9", 210.039, 245.980],
  ["M9", 210.039, 249.980],
  ["M9", 210.039, 253.980],
  ["M9", 210.039, 257.980],
  ["M9", 218.039, 285.980],
  ["M9", 218.039, 289.980],
  ["M9", 218.039, 293.980],
  ["M9", 218.039, 297.980],
  ["M9", 210.039, 285.980],
  ["M9", 210.039, 289.980],
  ["M9", 210.039, 293.980],
  ["M9", 210.039, 297.980],
  ["M9", 218.039, 325.980],
  ["M9", 218.039, 329.980],
  ["M9", 218.039, 333.980],
  ["M9", 218.039, 337.980],
  ["M9", 210.039, 325.980],
  ["M9", 210.039, 329.980],
  ["M9", 210.039, 333.980],
  ["M9", 210.039, 337.980],
  ["M9", 258.039, 5.980],
  ["M9", 258.039, 9.980],
  ["M9", 258.039, 13.980],
  ["M9", 258.039, 17.980],
  ["M9", 250.039, 5.980],
  ["M9", 250.039, 9.980],
  ["M9", 250.039, 13.980],
  ["M9", 250.039, 17.980],
  ["M9", 258.039, 45.980],
  ["M9", 258.039, 49.980],
  ["M9", 258.039, 53.980],
  ["M9", 258.039, 57.980],
  ["M9", 250.039, 45.980],
  ["M9", 250.039, 49.980],
  ["M9", 250.039, 53.980],
  ["M9", 250.039, 57.980],
  ["M9", 258.039, 85.980],
  ["M9", 258.039, 89.980],
  ["M9", 258.039, 93.980],
  ["M9", 258.039, 97.980],
  ["M9", 250.039, 85.980],
  ["M9", 250.039, 89.980],
  ["M9", 250.039, 93.980],
  ["M9", 250.039, 97.980],
  ["M9", 258.039, 125.980],
  ["M9", 258.039, 129.980],
  ["M9", 258.039, 133.980],
  ["M9", 258.039, 137.980],
  ["M9", 250.039, 125.980],
  ["M9", 250.039, 129.980],
  ["M9", 250.039, 133.980],
  ["M9", 250.039, 137.980],
  ["M9", 258.039, 165.980],
  ["M9", 258.039, 169.980],
  ["M9", 258.039, 173.980],
  ["M9", 258.039, 177.980],
  ["M9", 250.039, 165.980],
  ["M9", 250.039, 169.980],
  ["M9", 250.039, 173.980],
  ["M9", 250.039, 177.980],
  ["M9", 258.039, 205.980],
  ["M9", 258.039, 209.980],
  ["M9", 258.039, 213.980],
  ["M9", 258.039, 217.980],
  ["M9", 250.039, 205.980],
  ["M9", 250.039, 209.980],
  ["M9", 250.039, 213.980],
  ["M9", 250.039, 217.980],
  ["M9", 258.039, 245.980],
  ["M9", 258.039, 249.980],
  ["M9", 258.039, 253.980],
  ["M9", 258.039, 257.980],
  ["M9", 250.039, 245.980],
  ["M9", 250.039, 249.980],
  ["M9", 250.039, 253.980],
  ["M9", 250.039, 257.980],
  ["M9", 258.039, 285.980],
  ["M9", 258.039, 289.980],
  ["M9", 258.039, 293.980],
  ["M9", 258.039, 297.980],
  ["M9", 250.039, 285.980],
  ["M9", 250.039, 289.980],
  ["M9", 250.039, 293.980],
  ["M9", 250.039, 297.980],
  ["M9", 258.039, 325.980],
  ["M9", 258.039, 329.980],
  ["M9", 258.039, 333.980],
  ["M9", 258.039, 337.980],
  ["M9", 250.039, 325.980],
  ["M9", 250.039, 329.980],
  ["M9", 250.039, 333.980],
  ["M9", 250.039, 337.980],
  ["M9", 298.039, 5.980],
  ["M9", 298.039, 9.980],
  ["M9", 298.039, 13.980],
  ["M9", 298.039, 17.980],
  ["M9", 290.039, 5.980],
  ["M9", 290.039, 9.980],
  ["M9", 290.039, 13.980],
  ["M9", 290.039, 17.980],
  ["M9", 298.039, 45.980],
  ["M9", 298.039, 49.980],
  ["M9", 298.039, 53.980],
  ["M9", 298.039, 57.980],
  ["M9", 290.039, 45.980],
  ["M9", 290.039, 49.980],
  ["M9", 290.039, 53.980],
  ["M9", 290.039, 57.980],
  ["M9", 298.039, 85.980],
  ["M9", 298.039, 89.980],
  ["M9", 298.039, 93.980],
  ["M9", 298.039, 97.980],
  ["M9", 290.039, 85.980],
  ["M9", 290.039, 89.980],
  ["M9", 290.039, 93.980],
  ["M9", 290.039, 97.980],
  ["M9", 298.039, 125.980],
  ["M9", 298.039, 129.980],
  ["M9", 298.039, 133.980],
  ["M9", 298.039, 137.980],
  ["M9", 290.039, 125.980],
  ["M9", 290.039, 129.980],
  ["M9", 290.039, 133.980],
  ["M9", 290.039, 137.980],
  ["M9", 298.039, 165.980],
  ["M9", 298.039, 169.980],
  ["M9", 298.039, 173.980],
  ["M9", 298.039, 177.980],
  ["M9", 290.039, 165.980],
  ["M9", 290.039, 169.980],
  ["M9", 290.039, 173.980],
  ["M9", 290.039, 177.980],
  ["M9", 298.039, 205.980],
  ["M9", 298.039, 209.980],
  ["M9", 298.039, 213.980],
  ["M9", 298.039, 217.980],
  ["M9", 290.039, 205.980],
  ["M9", 290.039, 209.980],
  ["M9", 290.039, 213.980],
  ["M9", 290.039, 217.980],
  ["M9", 298.039, 245.980],
  ["M9", 298.039, 249.980],
  ["M9", 298.039, 253.980],
  ["M9", 298.039, 257.980],
  ["M9", 290.039, 245.980],
  ["M9", 290.039, 249.980],
  ["M9", 290.039, 253.980],
  ["M9", 290.039, 257.980],
  ["M9", 298.039, 285.980],
  ["M9", 298.039, 289.980],
  ["M9", 298.039, 293.980],
  ["M9", 298.039, 297.980],
  ["M9", 290.039, 285.980],
  ["M9", 290.039, 289.980],
  ["M9", 290.039, 293.980],
  ["M9", 290.039, 297.980],
  ["M9", 298.039, 325.980],
  ["M9", 298.039, 329.980],
  ["M9", 298.039, 333.980],
  ["M9", 298.039, 337.980],
  ["M9", 290.039, 325.980],
  ["M9", 290.039, 329.980],
  ["M9", 290.039, 333.980],
  ["M9", 290.039, 337.980],
  ["M9", 338.039, 5.980],
  ["M9", 338.039, 9.980],
  ["M9", 338.039, 13.980],
  ["M9", 338.039, 17.980],
  ["M9", 330.039, 5.980],
  ["M9", 330.039, 9.980],
  ["M9", 330.039, 13.980],
  ["M9", 330.039, 17.980],
  ["M9", 338.039, 45.980],
  ["M9", 338.039, 49.980],
  ["M9", 338.039, 53.980],
  ["M9", 338.039, 57.980],
  ["M9", 330.039, 45.980],
  ["M9", 330.039, 49.980],
  ["M9", 330.039, 53.980],
  ["M9", 330.039, 57.980],
  ["M9", 338.039, 85.980],
  ["M9", 338.039, 89.980],
  ["M9", 338.039, 93.980],
  ["M9", 338.039, 97.980],
  ["M9", 330.039, 85.980],
  ["M9", 330.039, 89.980],
  ["M9", 330.039, 93.980],
  ["M9", 330.039, 97.980],
  ["M9", 338.039, 125.980],
  ["M9", 338.039, 129.980],
  ["M9", 338.039, 133.980],
  ["M9", 338.039, 137.980],
  ["M9", 330.039, 125.980],
  ["M9", 330.039, 129.980],
  ["M9", 330.039, 133.980],
  ["M9", 330.039, 137.980],
  ["M9", 338.039, 165.980],
  ["M9", 338.039, 169.980],
  ["M9", 338.039, 173.980],
  ["M9", 338.039, 177.980],
  ["M9", 330.039, 165.980],
  ["M9", 330.039, 169.980],
  ["M9", 330.039, 173.980],
  ["M9", 330.039, 177.980],
  ["M9", 338.039, 205.980],
  ["M9", 338.039, 209.980],
  ["M9", 338.039, 213.980],
  ["M9", 338.039, 217.980],
  ["M9", 330.039, 205.980],
  ["M9", 330.039, 209.980],
  ["M9", 330.039, 213.980],
  ["M9", 330.039, 217.980],
  ["M9", 338.039, 245.980],
  ["M9", 338.039, 249.980],
  ["M9", 338.039, 253.980],
  ["M9", 338.039, 257.980],
  ["M9", 330.039, 245.980],
  ["M9", 330.039, 249.980],
  ["M9", 330.039, 253.980],
  ["M9", 330.039, 257.980],
  ["M9", 338.039, 285.980],
  ["M9", 338.039, 289.980],
  ["M9", 338.039, 293.980],
  ["M9", 338.039, 297.980],
  ["M9", 330.039, 285.980],
  ["M9", 330.039, 289.980],
  ["M9", 330.039, 293.980],
  ["M9", 330.039, 297.980],
  ["M9", 338.039, 325.980],
  ["M9", 338.039, 329.980],
  ["M9", 338.039, 333.980],
  ["M9", 338.039, 337.980],
  ["M9", 330.039, 325.980],
  ["M9", 330.039, 329.980],
  ["M9", 330.039, 333.980],
  ["M9", 330.039, 337.980],
  ["M9", 378.039, 5.980],
  ["M9", 378.039, 9.980],
  ["M9", 378.039, 13.980],
  ["M9", 378.039, 17.980],
  ["M9", 370.039, 5.980],
  ["M9", 370.039, 9.980],
  ["M9", 370.039, 13.980],
  ["M9", 370.039, 17.980],
  ["M9", 378.039, 45.980],
  ["M9", 378.039, 49.980],
  ["M9", 378.039, 53.980],
  ["M9", 378.039, 57.980],
  ["M9", 370.039, 45.980],
  ["M9", 370.039, 49.980],
  ["M9", 370.039, 53.980],
  ["M9", 370.039, 57.980],
  ["M9", 378.039, 85.980],
  ["M9", 378.039, 89.980],
  ["M9", 378.039, 93.980],
  ["M9", 378.039, 97.980],
  ["M9", 370.039, 85.980],
  ["M9", 370.039, 89.980],
  ["M9", 370.039, 93.980],
  ["M9", 370.039, 97.980],
  ["M9", 378.039, 125.980],
  ["M9", 378.039, 129.980],
  ["M9", 378.039, 133.980],
  ["M9", 378.039, 137.980],
  ["M9", 370.039, 125.980],
  ["M9", 370.039, 129.980],
  ["M9", 370.039, 133.980],
  ["M9", 370.039, 137.980],
  ["M9", 378.039, 165.980],
  ["M9", 378.039, 169.980],
  ["M9", 378.039, 173.980],
  ["M9", 378.039, 177.980],
  ["M9", 370.039, 165.980],
  ["M9", 370.039, 169.980],
  ["M9", 370.039, 173.980],
  ["M9", 370.039, 177.980],
  ["M9", 378.039, 205.980],
  ["M9", 378.039, 209.980],
  ["M9", 378.039, 213.980],
  ["M9", 378.039, 217.980],
  ["M9", 370.039, 205.980],
  ["M9", 370.039, 209.980],
  ["M9", 370.039, 213.980],
  ["M9", 370.039, 217.980],
  ["M9", 378.039, 245.980],
  ["M9", 378.039, 249.980],
  ["M9", 378.039, 253.980],
  ["M9", 378.039, 257.980],
  ["M9", 370.039, 245.980],
  ["M9", 370.039, 249.980],
  ["M9", 370.039, 253.980],
  ["M9", 370.039, 257.980],
  ["M9", 378.039, 285.980],
  ["M9", 378.039, 289.980],
  ["M9", 378.039, 293.980],
  ["M9", 378.039, 297.980],
  ["M9", 370.039, 285.980],
  ["M9", 370.039, 289.980],
  ["M9", 370.039, 293.980],
  ["M9", 370.039, 297.980],
  ["M9", 378.039, 325.980],
  ["M9", 378.039, 329.980],
  ["M9", 378.039, 333.980],
  ["M9", 378.039, 337.980],
  ["M9", 370.039, 325.980],
  ["M9", 370.039, 329.980],
  ["M9", 370.039, 333.980],
  ["M9", 370.039, 337.980],
]
sources.VSS = [
  ["M9", 38.039, 25.980],
  ["M9", 38.039, 29.980],
  ["M9", 38.039, 33.980],
  ["M9", 38.039, 37.980],
  ["M9", 30.039, 25.980],
  ["M9", 30.039, 29.980],
  ["M9", 30.039, 33.980],
  ["M9", 30.039, 37.980],
  ["M9", 38.039, 65.980],
  ["M9", 38.039, 69.980],
  ["M9", 38.039, 73.980],
  ["M9", 38.039, 77.980],
  ["M9", 30.039, 65.980],
  ["M9", 30.039, 69.980],
  ["M9", 30.039, 73.980],
  ["M9", 30.039, 77.980],
  ["M9", 38.039, 105.980],
  ["M9", 38.039, 109.980],
  ["M9", 38.039, 113.980],
  ["M9", 38.039, 117.980],
  ["M9", 30.039, 105.980],
  ["M9", 30.039, 109.980],
  ["M9", 30.039, 113.980],
  ["M9", 30.039, 117.980],
  ["M9", 38.039, 145.980],
  ["M9", 38.039, 149.980],
  ["M9", 38.039, 153.980],
  ["M9", 38.039, 157.980],
  ["M9", 30.039, 145.980],
  ["M9", 30.039, 149.980],
  ["M9", 30.039, 153.980],
  ["M9", 30.039, 157.980],
  ["M9", 38.039, 185.980],
  ["M9", 38.039, 189.980],
  ["M9", 38.039, 193.980],
  ["M9", 38.039, 197.980],
  ["M9", 30.039, 185.980],
  ["M9", 30.039, 189.980],
  ["M9", 30.039, 193.980],
  ["M9", 30.039, 197.980],
  ["M9", 38.039, 225.980],
  ["M9", 38.039, 229.980],
  ["M9", 38.039, 233.980],
  ["M9", 38.039, 237.980],
  ["M9", 30.039, 225.980],
  ["M9", 30.039, 229.980],
  ["M9", 30.039, 233.980],
  ["M9", 30.039, 237.980],
  ["M9", 38.039, 265.980],
  ["M9", 38.039, 269.980],
  ["M9", 38.039, 273.980],
  ["M9", 38.039, 277.980],
  ["M9", 30.039, 265.980],
  ["M9", 30.039, 269.980],
  ["M9", 30.039, 273.980],
  ["M9", 30.039, 277.980],
  ["M9", 38.039, 305.980],
  ["M9", 38.039, 309.980],
  ["M9", 38.039, 313.980],
  ["M9", 38.039, 317.980],
  ["M9", 30.039, 305.980],
  ["M9", 30.039, 309.980],
  ["M9", 30.039, 313.980],
  ["M9", 30.039, 317.980],
  ["M9", 38.039, 345.980],
  ["M9", 38.039, 349.980],
  ["M9", 38.039, 353.980],
  ["M9", 38.039, 357.980],
  ["M9", 30.039, 345.980],
  ["M9", 30.039, 349.980],
  ["M9", 30.039, 353.980],
  ["M9", 30.039, 357.980],
  ["M9", 78.039, 25.980],
  ["M9", 78.039, 29.980],
  ["M9", 78.039, 33.980],
  ["M9", 78.039, 37.980],
  ["M9", 70.039, 25.980],
  ["M9", 70.039, 29.980],
  ["M9", 70.039, 33.980],
  ["M9", 70.039, 37.980],
  ["M9", 78.039, 65.980],
  ["M9", 78.039, 69.980],
  ["M9", 78.039, 73.980],
  ["M9", 78.039, 77.980],
  ["M9", 70.039, 65.980],
  ["M9", 70.039, 69.980],
  ["M9", 70.039, 73.980],
  ["M9", 70.039, 77.980],
  ["M9", 78.039, 105.980],
  ["M9", 78.039, 109.980],
  ["M9", 78.039, 113.980],
  ["M9", 78.039, 117.980],
  ["M9", 70.039, 105.980],
  ["M9", 70.039, 109.980],
  ["M9", 70.039, 113.980],
  ["M9", 70.039, 117.980],
  ["M9", 78.039, 145.980],
  ["M9", 78.039, 149.980],
  ["M9", 78.039, 153.980],
  ["M9", 78.039, 157.980],
  ["M9", 70.039, 145.980],
  ["M9", 70.039, 149.980],
  ["M9", 70.039, 153.980],
  ["M9", 70.039, 157.980],
  ["M9", 78.039, 185.980],
  ["M9", 78.039, 189.980],
  ["M9", 78.039, 193.980],
  ["M9", 78.039, 197.980],
  ["M9", 70.039, 185.980],
  ["M9", 70.039, 189.980],
  ["M9", 70.039, 193.980],
  ["M9", 70.039, 197.980],
  ["M9", 78.039, 225.980],
  ["M9", 78.039, 229.980],
  ["M9", 78.039, 233.980],
  ["M9", 78.039, 237.980],
  ["M9", 70.039, 225.980],
  ["M9", 70.039, 229.980],
  ["M9", 70.039, 233.980],
  ["M9", 70.039, 237.980],
  ["M9", 78.039, 265.980],
  ["M9", 78.039, 269.980],
  ["M9", 78.039, 273.980],
  ["M9", 78.039, 277.980],
  ["M9", 70.039, 265.980],
  ["M9", 70.039, 269.980],
  ["M9", 70.039, 273.980],
  ["M9", 70.039, 277.980],
  ["M9", 78.039, 305.980],
  ["M9", 78.039, 309.980],
  ["M9", 78.039, 313.980],
  ["M9", 78.039, 317.980],
  ["M9", 70.039, 305.980],
  ["M9", 70.039, 309.980],
  ["M9", 70.039, 313.980],
  ["M9", 70.039, 317.980],
  ["M9", 78.039, 345.980],
  ["M9", 78.039, 349.980],
  ["M9", 78.039, 353.980],
  ["M9", 78.039, 357.980],
  ["M9", 70.039, 345.980],
  ["M9", 70.039, 349.980],
  ["M9", 70.039, 353.980],
  ["M9", 70.039, 357.980],
  ["M9", 118.039, 25.980],
  ["M9", 118.039, 29.980],
  ["M9", 118.039, 33.980],
  ["M9", 118.039, 37.980],
  ["M9", 110.039, 25.980],
  ["M9", 110.039, 29.980],
  ["M9", 110.039, 33.980],
  ["M9", 110.039, 37.980],
  ["M9", 118.039, 65.980],
  ["M9", 118.039, 69.980],
  ["M9", 118.039, 73.980],
  ["M9", 118.039, 77.980],
  ["M9", 110.039, 65.980],
  ["M9", 110.039, 69.980],
  ["M9", 110.039, 73.980],
  ["M9", 110.039, 77.980],
  ["M9", 118.039, 105.980],
  ["M9", 118.039, 109.980],
  ["M9", 118.039, 113.980],
  ["M9", 118.039, 117.980],
  ["M9", 110.039, 105.980],
  ["M9", 110.039, 109.980],
  ["M9", 110.039, 113.980],
  ["M9", 110.039, 117.980],
  ["M9", 118.039, 145.980],
  ["M9", 118.039, 149.980],
  ["M9", 118.039, 153.980],
  ["M9", 118.039, 157.980],
  ["M9", 110.039, 145.980],
  ["M9", 110.039, 149.980],
  ["M9", 110.039, 153.980],
  ["M9", 110.039, 157.980],
  ["M9", 118.039, 185.980],
  ["M9", 118.039, 189.980],
  ["M9", 118.039, 193.980],
  ["M9", 118.039, 197.980],
  ["M9", 110.039, 185.980],
  ["M9", 110.039, 189.980],
  ["M9", 110.039, 193.980],
  ["M9", 110.039, 197.980],
  ["M9", 118.039, 225.980],
  ["M9", 118.039, 229.980],
  ["M9", 118.039, 233.980],
  ["M9", 118.039, 237.980],
  ["M9", 110.039, 225.980],
  ["M9", 110.039, 229.980],
  ["M9", 110.039, 233.980],
  ["M9", 110.039, 237.980],
  ["M9", 118.039, 265.980],
  ["M9", 118.039, 269.980],
  ["M9", 118.039, 273.980],
  ["M9", 118.039, 277.980],
  ["M9", 110.039, 265.980],
  ["M9", 110.039, 269.980],
  ["M9", 110.039, 273.980],
  ["M9", 110.039, 277.980],
  ["M9", 118.039, 305.980],
  ["M9", 118.039, 309.980],
  ["M9", 118.039, 313.980],
  ["M9", 118.039, 317.980],
  ["M9", 110.039, 305.980],
  ["M9", 110.039, 309.980],
  ["M9", 110.039, 313.980],
  ["M9", 110.039, 317.980],
  ["M9", 118.039, 345.980],
  ["M9", 118.039, 349.980],
  ["M9", 118.039, 353.980],
  ["M9", 118.039, 357.980],
  ["M9", 110.039, 345.980],
  ["M9", 110.039, 349.980],
  ["M9", 110.039, 353.980],
  ["M9", 110.039, 357.980],
  ["M9", 158.039, 25.980],
  ["M9", 158.039, 29.980],
  ["M9", 158.039, 33.980],
  ["M9", 158.039, 37.980],
  ["M9", 150.039, 25.980],
  ["M9", 150.039, 29.980],
  ["M9", 150.039, 33.980],
  ["M9", 150.039, 37.980],
  ["M9", 158.039, 65.980],
  ["M9", 158.039, 69.980],
  ["M9", 158.039, 73.980],
  ["M9", 158.039, 77.980],
  ["M9", 150.039, 65.980],
  ["M9", 150.039, 69.980],
  ["M9", 150.039, 73.980],
  ["M9", 150.039, 77.980],
  ["M9", 158.039, 105.980],
  ["M9", 158.039, 109.980],
  ["M9", 158.039, 113.980],
  ["M9", 158.039, 117.980],
  ["M9", 150.039, 105.980],
  ["M9", 150.039, 109.980],
  ["M9", 150.039, 113.980],
  ["M9", 150.039, 117.980],
  ["M9", 158.039, 145.980],
  ["M9", 158.039, 149.980],
  ["M9", 158.039, 153.980],
  ["M9", 158.039, 157.980],
  ["M9", 150.039, 145.980],
  ["M9", 150.039, 149.980],
  ["M9", 150.039, 153.980],
  ["M9", 150.039, 157.980],
  ["M9", 158.039, 185.980],
  ["M9", 158.039, 189.980],
  ["M9", 158.039, 193.980],
  ["M9", 158.039, 197.980],
  ["M9", 150.039, 185.980],
  ["M9", 150.039, 189.980],
  ["M9", 150.039, 193.980],
  ["M9", 150.039, 197.980],
  ["M9", 158.039, 225.980],
  ["M9", 158.039, 229.980],
  ["M9", 158.039, 233.980],
  ["M9", 158.039, 237.980],
  ["M9", 150.039, 225.980],
  ["M9", 150.039, 229.980],
  ["M9", 150.039, 233.980],
  ["M9", 150.039, 237.980],
  ["M9", 158.039, 265.980],
  ["M9", 158.039, 269.980],
  ["M9", 158.039, 273.980],
  ["M9", 158.039, 277.980],
  ["M9", 150.039, 265.980],
  ["M9", 150.039, 269.980],
  ["M9", 150.039, 273.980],
  ["M9", 150.039, 277.980],
  ["M9", 158.039, 305.980],
  ["M9", 158.039, 309.980],
  ["M9", 158.039, 313.980],
  ["M9", 158.039, 317.980],
  ["M9", 150.039, 305.980],
  ["M9", 150.039, 309.980],
  ["M9", 150.039, 313.980],
  ["M9", 150.039, 317.980],
  ["M9", 158.039, 345.980],
  ["M9", 158.039, 349.980],
  ["M9", 158.039, 353.980],
  ["M9", 158.039, 357.980],
  ["M9", 150.039, 345.980],
  ["M9", 150.039, 349.980],
  ["M9", 150.039, 353.980],
  ["M9", 150.039, 357.980],
  ["M9", 198.039, 25.980],
  ["M9", 198.039, 29.980],
  ["M9", 198.039, 33.980],
  ["M9", 198.039, 37.980],
  ["M9", 190.039, 25.980],
  ["M9", 190.039, 29.980],
  ["M9", 190.039, 33.980],
  ["M9", 190.039, 37.980],
  ["M9", 198.039, 65.980],
  ["M9", 198.039, 69.980],
  ["M9", 198.039, 73.980],
  ["M9", 198.039, 77.980],
  ["M9", 190.039, 65.980],
  ["M9", 190.039, 69.980],
  ["M9", 190.039, 73.980],
  ["M9", 190.039, 77.980],
  ["M9", 198.039, 105.980],
  ["M9", 198.039, 109.980],
  ["M9", 198.039, 113.980],
  ["M9", 198.039, 117.980],
  ["M9", 190.039, 105.980],
  ["M9", 190.039, 109.980],
  ["M9", 190.039, 113.980],
  ["M9", 190.039, 117.980],
  ["M9", 198.039, 145.980],
  ["M9", 198.039, 149.980],
  ["M9", 198.039, 153.980],
  ["M9", 198.039, 157.980],
  ["M9", 190.039, 145.980],
  ["M9", 190.039, 149.980],
  ["M9", 190.039, 153.980],
  ["M9", 190.039, 157.980],
  ["M9", 198.039, 185.980],
  ["M9", 198.039, 189.980],
  ["M9", 198.039, 193.980],
  ["M9", 198.039, 197.980],
  ["M9", 190.039, 185.980],
  ["M9", 190.039, 189.980],
  ["M9", 190.039, 193.980],
  ["M9", 190.039, 197.980],
  ["M9", 198.039, 225.980],
  ["M9", 198.039, 229.980],
  ["M9", 198.039, 233.980],
  ["M9", 198.039, 237.980],
  ["M9", 190.039, 225.980],
  ["M9", 190.039, 229.980],
  ["M9", 190.039, 233.980],
  ["M9", 190.039, 237.980],
  ["M9", 198.039, 265.980],
  ["M9", 198.039, 269.980],
  ["M9", 198.039, 273.980],
  ["M9", 198.039, 277.980],
  ["M9", 190.039, 265.980],
  ["M9", 190.039, 269.980],
  ["M9", 190.039, 273.980],
  ["M9", 190.039, 277.980],
  ["M9", 198.039, 305.980],
  ["M9", 198.039, 309.980],
  ["M9", 198.039, 313.980],
  ["M9", 198.039, 317.980],
  ["M9", 190.039, 305.980],
  ["M9", 190.039, 309.980],
  ["M9", 190.039, 313.980],
  ["M9", 190.039, 317.980],
  ["M9", 198.039, 345.980],
  ["M9", 198.039, 349.980],
  ["M9", 198.039, 353.980],
  ["M9", 198.039, 357.980],
  ["M9", 190.039, 345.980],
  ["M9", 190.039, 349.980],
  ["M9", 190.039, 353.980],
  ["M9", 190.039, 357.980],
  ["M9", 238.039, 25.980],
  ["M9", 238.039, 29.980],
  ["M9", 238.039, 33.980],
  ["M9", 238.039, 37.980],
  ["M9", 230.039, 25.980],
  ["M9", 230.039, 29.980],
  ["M9", 230.039, 33.980],
  ["M9", 230.039, 37.980],
  ["M9", 238.039, 65.980],
  ["M9", 238.039, 69.980],
  ["M9", 238.039, 73.980],
  ["M9", 238.039, 77.980],
  ["M9", 230.039, 65.980],
  ["M9", 230.039, 69.980],
  ["M9", 230.039, 73.980],
  ["M9", 230.039, 77.980],
  ["M9", 238.039, 105.980],
  ["M9", 238.039, 109.980],
  ["M9", 238.039, 113.980],
  ["M9", 238.039, 117.980],
  ["M9", 230.039, 105.980],
  ["M9", 230.039, 109.980],
  ["M9", 230.039, 113.980],
  ["M9", 230.039, 117.980],
  ["M9", 238.039, 145.980],
  ["M9", 238.039, 149.980],
  ["M9", 238.039, 153.980],
  ["M9", 238.039, 157.980],
  ["M9", 230.039, 145.980],
  ["M9", 230.039, 149.980],
  ["M9", 230.039, 153.980],
  ["M9", 230.039, 157.980],
  ["M9", 238.039, 185.980],
  ["M9", 238.039, 189.980],
  ["M9", 238.039, 193.980],
  ["M9", 238.039, 197.980],
  ["M9", 230.039, 185.980],
  ["M9", 230.039, 189.980],
  ["M9", 230.039, 193.980],
  ["M9", 230.039, 197.980],
  ["M9", 238.039, 225.980],
  ["M9", 238.039, 229.980],
  ["M9", 238.039, 233.980],
  ["M9", 238.039, 237.980],
  ["M9", 230.039, 225.980],
  ["M9", 230.039, 229.980],
  ["M9", 230.039, 233.980],
  ["M9", 230.039, 237.980],
  ["M9", 238.039, 265.980],
  ["M9", 238.039, 269.980],
  ["M9", 238.039, 273.980],
  ["M9", 238.039, 277.980],
  ["M9", 230.039, 265.980],
  ["M9", 230.039, 269.980],
  ["M9", 230.039, 273.980],
  ["M9", 230.039, 277.980],
  ["M9", 238.039, 305.980],
  ["M9", 238.039, 309.980],
  ["M9", 238.039, 313.980],
  ["M9", 238.039, 317.980],
  ["M9", 230.039, 305.980],
  ["M9", 230.039, 309.980],
  ["M9", 230.039, 313.980],
  ["M9", 230.039, 317.980],
  ["M9", 238.039, 345.980],
  ["M9", 238.039, 349.980],
  ["M9", 238.039, 353.980],
  ["M9", 238.039, 357.980],
  ["M9", 230.039, 345.980],
  ["M9", 230.039, 349.980],
  ["M9", 230.039, 353.980],
  ["M9", 230.039, 357.980],
  ["M9", 278.039, 25.980],
  ["M9", 278.039, 29.980],
  ["M9", 278.039, 33.980],
  ["M9", 278.039, 37.980],
  ["M9", 270.039, 25.980],
  ["M9", 270.039, 29.980],
  ["M9", 270.039, 33.980],
  ["M9", 270.039, 37.980],
  ["M9", 278.039, 65.980],
  ["M9", 278.039, 69.980],
  ["M9", 278.039, 73.980],
  ["M9", 278.039, 77.980],
  ["M9", 270.039, 65.980],
  ["M9", 270.039, 69.980],
  ["M9", 270.039, 73.980],
  ["M9", 270.039, 77.980],
  ["M9", 278.039, 105.980],
  ["M9", 278.039, 109.980],
  ["M9", 278.039, 113.980],
  ["M9", 278.039, 117.980],
  ["M9", 270.039, 105.980],
  ["M9", 270.039, 109.980],
  ["M9", 270.039, 113.980],
  ["M9", 270.039, 117.980],
  ["M9", 278.039, 145.980],
  ["M9", 278.039, 149.980],
  ["M9", 278.039, 153.980],
  ["M9", 278.039, 157.980],
  ["M9", 270.039, 145.980],
  ["M9", 270.039, 149.980],
  ["M9", 270.039, 153.980],
  ["M9", 270.039, 157.980],
  ["M9", 278.039, 185.980],
  ["M9", 278.039, 189.980],
  ["M9", 278.039, 193.980],
  ["M9", 278.039, 197.980],
  ["M9", 270.039, 185.980],
  ["M9", 270.039, 189.980],
  ["M9", 270.039, 193.980],
  ["M9", 270.039, 197.980],
  ["M9", 278.039, 225.980],
  ["M9", 278.039, 229.980],
  ["M9", 278.039, 233.980],
  ["M9", 278.039, 237.980],
  ["M9", 270.039, 225.980],
  ["M9", 270.039, 229.980],
  ["M9", 270.039, 233.980],
  ["M9", 270.039, 237.980],
  ["M9", 278.039, 265.980],
  ["M9", 278.039, 269.980],
  ["M9", 278.039, 273.980],
  ["M9", 278.039, 277.980],
  ["M9", 270.039, 265.980],
  ["M9", 270.039, 269.980],
  ["M9", 270.039, 273.980],
  ["M9", 270.039, 277.980],
  ["M9", 278.039, 305.980],
  ["M9", 278.039, 309.980],
  ["M9", 278.039, 313.980],
  ["M9", 278.039, 317.980],
  ["M9", 270.039, 305.980],
  ["M9", 270.039, 309.980],
  ["M9", 270.039, 313.980],
  ["M9", 270.039, 317.980],
  ["M9", 278.039, 345.980],
  ["M9", 278.039, 349.980],
  ["M9", 278.039, 353.980],
  ["M9", 278.039, 357.980],
  ["M9", 270.039, 345.980],
  ["M9", 270.039, 349.980],
  ["M9", 270.039, 353.980],
  ["M9", 270.039, 357.980],
  ["M9", 318.039, 25.980],
  ["M9", 318.039, 29.980],
  ["M9", 318.039, 33.980],
  ["M9", 318.039, 37.980],
  ["M9", 310.039, 25.980],
  ["M9", 310.039, 29.980],
  ["M9", 310.039, 33.980],
  ["M9", 310.039, 37.980],
  ["M9", 318.039, 65.980],
  ["M9", 318.039, 69.980],
  ["M9", 318.039, 73.980],
  ["M9", 318.039, 77.980],
  ["M9", 310.039, 65.980],
  ["M9", 310.039, 69.980],
  ["M9", 310.039, 73.980],
  ["M9", 310.039, 77.980],
  ["M9", 318.039, 105.980],
  ["M9", 318.039, 109.980],
  ["M9", 318.039, 113.980],
  ["M9", 318.039, 117.980],
  ["M9", 310.039, 105.980],
  ["M9", 310.039, 109.980],
  ["M9", 310.039, 113.980],
  ["M9", 310.039, 117.980],
  ["M9", 318.039, 145.980],
  ["M9", 318.039, 149.980],
  ["M9", 318.039, 153.980],
  ["M9", 318.039, 157.980],
  ["M9", 310.039, 145.980],
  ["M9", 310.039, 149.980],
  ["M9", 310.039, 153.980],
  ["M9", 310.039, 157.980],
  ["M9", 318.039, 185.980],
  ["M9", 318.039, 189.980],
  ["M9", 318.039, 193.980],
  ["M9", 318.039, 197.980],
  ["M9", 310.039, 185.980],
  ["M9", 310.039, 189.980],
  ["M9", 310.039, 193.980],
  ["M9", 310.039, 197.980],
  ["M9", 318.039, 225.980],
  ["M9", 318.039, 229.980],
  ["M9", 318.039, 233.980],
  ["M9", 318.039, 237.980],
  ["M9", 310.039, 225.980],
  ["M9", 310.039, 229.980],
  ["M9", 310.039, 233.980],
  ["M9", 310.039, 237.980],
  ["M9", 318.039, 265.980],
  ["M9", 318.039, 269.980],
  ["M9", 318.039, 273.980],
  ["M9", 318.039, 277.980],
  ["M9", 310.039, 265.980],
  ["M9", 310.039, 269.980],
  ["M9", 310.039, 273.980],
  ["M9", 310.039, 277.980],
  ["M9", 318.039, 305.980],
  ["M9", 318.039, 309.980],
  ["M9", 318.039, 313.980],
  ["M9", 318.039, 317.980],
  ["M9", 310.039, 305.980],
  ["M9", 310.039, 309.980],
  ["M9", 310.039, 313.980],
  ["M9", 310.039, 317.980],
  ["M9", 318.039, 345.980],
  ["M9", 318.039, 349.980],
  ["M9", 318.039, 353.980],
  ["M9", 318.039, 357.980],
  ["M9", 310.039, 345.980],
  ["M9", 310.039, 349.980],
  ["M9", 310.039, 353.980],
  ["M9", 310.039, 357.980],
  ["M9", 358.039, 25.980],
  ["M9", 358.039, 29.980],
  ["M9", 358.039, 33.980],
  ["M9", 358.039, 37.980],
  ["M9", 350.039, 25.980],
  ["M9", 350.039, 29.980],
  ["M9", 350.039, 33.980],
  ["M9", 350.039, 37.980],
  ["M9", 358.039, 65.980],
  ["M9", 358.039, 69.980],
  ["M9", 358.039, 73.980],
  ["M9", 358.039, 77.980],
  ["M9", 350.039, 65.980],
  ["M9", 350.039, 69.980],
  ["M9", 350.039, 73.980],
  ["M9", 350.039, 77.980],
  ["M9", 358.039, 105.980],
  ["M9", 358.039, 109.980],
  ["M9", 358.039, 113.980],
  ["M9", 358.039, 117.980],
  ["M9", 350.039, 105.980],
  ["M9", 350.039, 109.980],
  ["M9", 350.039, 113.980],
  ["M9", 350.039, 117.980],
  ["M9", 358.039, 145.980],
  ["M9", 358.039, 149.980],
  ["M9", 358.039, 153.980],
  ["M9", 358.039, 157.980],
  ["M9", 350.039, 145.980],
  ["M9", 350.039, 149.980],
  ["M9", 350.039, 153.980],
  ["M9", 350.039, 157.980],
  ["M9", 358.039, 185.980],
  ["M9", 358.039, 189.980],
  ["M9", 358.039, 193.980],
  ["M9", 358.039, 197.980],
  ["M9", 350.039, 185.980],
  ["M9", 350.039, 189.980],
  ["M9", 350.039, 193.980],
  ["M9", 350.039, 197.980],
  ["M9", 358.039, 225.980],
  ["M9", 358.039, 229.980],
  ["M9", 358.039, 233.980],
  ["M9", 358.039, 237.980],
  ["M9", 350.039, 225.980],
  ["M9", 350.039, 229.980],
  ["M9", 350.039, 233.980],
  ["M9", 350.039, 237.980],
  ["M9", 358.039, 265.980],
  ["M9", 358.039, 269.980],
  ["M9", 358.039, 273.980],
  ["M9", 358.039, 277.980],
  ["M9", 350.039, 265.980],
  ["M9", 350.039, 269.980],
  ["M9", 350.039, 273.980],
  ["M9", 350.039, 277.980],
  ["M9", 358.039, 305.980],
  ["M9", 358.039, 309.980],
  ["M9", 358.039, 313.980],
  ["M9", 358.039, 317.980],
  ["M9", 350.039, 305.980],
  ["M9", 350.039, 309.980],
  ["M9", 350.039, 313.980],
  ["M9", 350.039, 317.980],
  ["M9", 358.039, 345.980],
  ["M9", 358.039, 349.980],
  ["M9", 358.039, 353.980],
  ["M9", 358.039, 357.980],
  ["M9", 350.039, 345.980],
  ["M9", 350.039, 349.980],
  ["M9", 350.039, 353.980],
  ["M9", 350.039, 357.980],
  ["M9", 398.039, 25.980],
  ["M9", 398.039, 29.980],
  ["M9", 398.039, 33.980],
  ["M9", 398.039, 37.980],
  ["M9", 390.039, 25.980],
  ["M9", 390.039, 29.980],
  ["M9", 390.039, 33.980],
  ["M9", 390.039, 37.980],
  ["M9", 398.039, 65.980],
  ["M9", 398.039, 69.980],
  ["M9", 398.039, 73.980],
  ["M9", 398.039, 77.980],
  ["M9", 390.039, 65.980],
  ["M9", 390.039, 69.980],
  ["M9", 390.039, 73.980],
  ["M9", 390.039, 77.980],
  ["M9", 398.039, 105.980],
  ["M9", 398.039, 109.980],
  ["M9", 398.039, 113.980],
  ["M9", 398.039, 117.980],
  ["M9", 390.039, 105.980],
  ["M9", 390.039, 109.980],
  ["M9", 390.039, 113.980],
  ["M9", 390.039, 117.980],
  ["M9", 398.039, 145.980],
  ["M9", 398.039, 149.980],
  ["M9", 398.039, 153.980],
  ["M9", 398.039, 157.980],
  ["M9", 390.039, 145.980],
  ["M9", 390.039, 149.980],
  ["M9", 390.039, 153.980],
  ["M9", 390.039, 157.980],
  ["M9", 398.039, 185.980],
  ["M9", 398.039, 189.980],
  ["M9", 398.039, 193.980],
  ["M9", 398.039, 197.980],
  ["M9", 390.039, 185.980],
  ["M9", 390.039, 189.980],
  ["M9", 390.039, 193.980],
  ["M9", 390.039, 197.980],
  ["M9", 398.039, 225.980],
  ["M9", 398.039, 229.980],
  ["M9", 398.039, 233.980],
  ["M9", 398.039, 237.980],
  ["M9", 390.039, 225.980],
  ["M9", 390.039, 229.980],
  ["M9", 390.039, 233.980],
  ["M9", 390.039, 237.980],
  ["M9", 398.039, 265.980],
  ["M9", 398.039, 269.980],
  ["M9", 398.039, 273.980],
  ["M9", 398.039, 277.980],
  ["M9", 390.039, 265.980],
  ["M9", 390.039, 269.980],
  ["M9", 390.039, 273.980],
  ["M9", 390.039, 277.980],
  ["M9", 398.039, 305.980],
  ["M9", 398.039, 309.980],
  ["M9", 398.039, 313.980],
  ["M9", 398.039, 317.980],
  ["M9", 390.039, 305.980],
  ["M9", 390.039, 309.980],
  ["M9", 390.039, 313.980],
  ["M9", 390.039, 317.980],
  ["M9", 398.039, 345.980],
  ["M9", 398.039, 349.980],
  ["M9", 398.039, 353.980],
  ["M9", 398.039, 357.980],
  ["M9", 390.039, 345.980],
  ["M9", 390.039, 349.980],
  ["M9", 390.039, 353.980],
  ["M9", 390.039, 357.980],
]
