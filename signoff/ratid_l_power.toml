# Supply feed points of the L-shaped outline, shared by 3.0 and the wide-memory derivative
# The feed points are where a parent's M9 straps, one pair every 21.6 um, cross the M8 supply pins
# (tclsh flow/power_sources.tcl on the final DEF).
[power]
sources.VDD = [["M8", 5.40, 6.28], ["M8", 27.00, 6.28], ["M8", 48.60, 6.28], ["M8", 70.20, 6.28], ["M8", 91.80, 6.28], ["M8", 113.40, 6.28], ["M8", 135.00, 6.28], ["M8", 156.60, 6.28], ["M8", 178.20, 6.28], ["M8", 199.80, 6.28], ["M8", 5.40, 27.88], ["M8", 27.00, 27.88], ["M8", 48.60, 27.88], ["M8", 70.20, 27.88], ["M8", 91.80, 27.88], ["M8", 113.40, 27.88], ["M8", 135.00, 27.88], ["M8", 156.60, 27.88], ["M8", 178.20, 27.88], ["M8", 199.80, 27.88], ["M8", 5.40, 49.48], ["M8", 27.00, 49.48], ["M8", 48.60, 49.48], ["M8", 70.20, 49.48], ["M8", 91.80, 49.48], ["M8", 113.40, 49.48], ["M8", 135.00, 49.48], ["M8", 156.60, 49.48], ["M8", 178.20, 49.48], ["M8", 199.80, 49.48], ["M8", 5.40, 71.08], ["M8", 27.00, 71.08], ["M8", 48.60, 71.08], ["M8", 70.20, 71.08], ["M8", 91.80, 71.08], ["M8", 113.40, 71.08], ["M8", 135.00, 71.08], ["M8", 156.60, 71.08], ["M8", 178.20, 71.08], ["M8", 199.80, 71.08], ["M8", 5.40, 92.68], ["M8", 27.00, 92.68], ["M8", 48.60, 92.68], ["M8", 70.20, 92.68], ["M8", 91.80, 92.68], ["M8", 113.40, 92.68], ["M8", 5.40, 114.28], ["M8", 27.00, 114.28], ["M8", 48.60, 114.28], ["M8", 70.20, 114.28], ["M8", 91.80, 114.28], ["M8", 113.40, 114.28], ["M8", 5.40, 135.88], ["M8", 27.00, 135.88], ["M8", 48.60, 135.88], ["M8", 70.20, 135.88], ["M8", 91.80, 135.88], ["M8", 113.40, 135.88]]
sources.VSS = [["M8", 16.20, 3.08], ["M8", 37.80, 3.08], ["M8", 59.40, 3.08], ["M8", 81.00, 3.08], ["M8", 102.60, 3.08], ["M8", 124.20, 3.08], ["M8", 145.80, 3.08], ["M8", 167.40, 3.08], ["M8", 189.00, 3.08], ["M8", 210.60, 3.08], ["M8", 16.20, 24.68], ["M8", 37.80, 24.68], ["M8", 59.40, 24.68], ["M8", 81.00, 24.68], ["M8", 102.60, 24.68], ["M8", 124.20, 24.68], ["M8", 145.80, 24.68], ["M8", 167.40, 24.68], ["M8", 189.00, 24.68], ["M8", 210.60, 24.68], ["M8", 16.20, 46.28], ["M8", 37.80, 46.28], ["M8", 59.40, 46.28], ["M8", 81.00, 46.28], ["M8", 102.60, 46.28], ["M8", 124.20, 46.28], ["M8", 145.80, 46.28], ["M8", 167.40, 46.28], ["M8", 189.00, 46.28], ["M8", 210.60, 46.28], ["M8", 16.20, 67.88], ["M8", 37.80, 67.88], ["M8", 59.40, 67.88], ["M8", 81.00, 67.88], ["M8", 102.60, 67.88], ["M8", 124.20, 67.88], ["M8", 145.80, 67.88], ["M8", 167.40, 67.88], ["M8", 189.00, 67.88], ["M8", 210.60, 67.88], ["M8", 16.20, 89.48], ["M8", 37.80, 89.48], ["M8", 59.40, 89.48], ["M8", 81.00, 89.48], ["M8", 102.60, 89.48], ["M8", 124.20, 89.48], ["M8", 16.20, 111.08], ["M8", 37.80, 111.08], ["M8", 59.40, 111.08], ["M8", 81.00, 111.08], ["M8", 102.60, 111.08], ["M8", 124.20, 111.08], ["M8", 16.20, 132.68], ["M8", 37.80, 132.68], ["M8", 59.40, 132.68], ["M8", 81.00, 132.68], ["M8", 102.60, 132.68], ["M8", 124.20, 132.68]]
