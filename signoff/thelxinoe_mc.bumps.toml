# Written by scripts/bump_sources.tcl from 2_floorplan.odb: 33 VDD and 32 VSS bumps,
# 16 um pads at a 50 um pitch, fed on the M9 straps under each pad. Run it again when the die or the grid changes.
[power.sources]
VDD = [
  ["M9", 18.580, 42.248],
  ["M9", 18.580, 50.248],
  ["M9", 18.580, 58.248],
  ["M9", 8.580, 42.248],
  ["M9", 8.580, 50.248],
  ["M9", 8.580, 58.248],
  ["M9", 118.580, 42.248],
  ["M9", 118.580, 50.248],
  ["M9", 118.580, 58.248],
  ["M9", 108.580, 42.248],
  ["M9", 108.580, 50.248],
  ["M9", 108.580, 58.248],
  ["M9", 218.580, 42.248],
  ["M9", 218.580, 50.248],
  ["M9", 218.580, 58.248],
  ["M9", 208.580, 42.248],
  ["M9", 208.580, 50.248],
  ["M9", 208.580, 58.248],
  ["M9", 318.580, 42.248],
  ["M9", 318.580, 50.248],
  ["M9", 318.580, 58.248],
  ["M9", 308.580, 42.248],
  ["M9", 308.580, 50.248],
  ["M9", 308.580, 58.248],
  ["M9", 418.580, 42.248],
  ["M9", 418.580, 50.248],
  ["M9", 418.580, 58.248],
  ["M9", 408.580, 42.248],
  ["M9", 408.580, 50.248],
  ["M9", 408.580, 58.248],
  ["M9", 518.580, 42.248],
  ["M9", 518.580, 50.248],
  ["M9", 518.580, 58.248],
  ["M9", 508.580, 42.248],
  ["M9", 508.580, 50.248],
  ["M9", 508.580, 58.248],
  ["M9", 618.580, 42.248],
  ["M9", 618.580, 50.248],
  ["M9", 618.580, 58.248],
  ["M9", 608.580, 42.248],
  ["M9", 608.580, 50.248],
  ["M9", 608.580, 58.248],
  ["M9", 68.580, 92.248],
  ["M9", 68.580, 100.248],
  ["M9", 68.580, 108.248],
  ["M9", 58.580, 92.248],
  ["M9", 58.580, 100.248],
  ["M9", 58.580, 108.248],
  ["M9", 168.580, 92.248],
  ["M9", 168.580, 100.248],
  ["M9", 168.580, 108.248],
  ["M9", 158.580, 92.248],
  ["M9", 158.580, 100.248],
  ["M9", 158.580, 108.248],
  ["M9", 268.580, 92.248],
  ["M9", 268.580, 100.248],
  ["M9", 268.580, 108.248],
  ["M9", 258.580, 92.248],
  ["M9", 258.580, 100.248],
  ["M9", 258.580, 108.248],
  ["M9", 368.580, 92.248],
  ["M9", 368.580, 100.248],
  ["M9", 368.580, 108.248],
  ["M9", 358.580, 92.248],
  ["M9", 358.580, 100.248],
  ["M9", 358.580, 108.248],
  ["M9", 468.580, 92.248],
  ["M9", 468.580, 100.248],
  ["M9", 468.580, 108.248],
  ["M9", 458.580, 92.248],
  ["M9", 458.580, 100.248],
  ["M9", 458.580, 108.248],
  ["M9", 568.580, 92.248],
  ["M9", 568.580, 100.248],
  ["M9", 568.580, 108.248],
  ["M9", 558.580, 92.248],
  ["M9", 558.580, 100.248],
  ["M9", 558.580, 108.248],
  ["M9", 18.580, 142.248],
  ["M9", 18.580, 150.248],
  ["M9", 18.580, 158.248],
  ["M9", 8.580, 142.248],
  ["M9", 8.580, 150.248],
  ["M9", 8.580, 158.248],
  ["M9", 118.580, 142.248],
  ["M9", 118.580, 150.248],
  ["M9", 118.580, 158.248],
  ["M9", 108.580, 142.248],
  ["M9", 108.580, 150.248],
  ["M9", 108.580, 158.248],
  ["M9", 218.580, 142.248],
  ["M9", 218.580, 150.248],
  ["M9", 218.580, 158.248],
  ["M9", 208.580, 142.248],
  ["M9", 208.580, 150.248],
  ["M9", 208.580, 158.248],
  ["M9", 318.580, 142.248],
  ["M9", 318.580, 150.248],
  ["M9", 318.580, 158.248],
  ["M9", 308.580, 142.248],
  ["M9", 308.580, 150.248],
  ["M9", 308.580, 158.248],
  ["M9", 418.580, 142.248],
  ["M9", 418.580, 150.248],
  ["M9", 418.580, 158.248],
  ["M9", 408.580, 142.248],
  ["M9", 408.580, 150.248],
  ["M9", 408.580, 158.248],
  ["M9", 518.580, 142.248],
  ["M9", 518.580, 150.248],
  ["M9", 518.580, 158.248],
  ["M9", 508.580, 142.248],
  ["M9", 508.580, 150.248],
  ["M9", 508.580, 158.248],
  ["M9", 618.580, 142.248],
  ["M9", 618.580, 150.248],
  ["M9", 618.580, 158.248],
  ["M9", 608.580, 142.248],
  ["M9", 608.580, 150.248],
  ["M9", 608.580, 158.248],
  ["M9", 68.580, 192.248],
  ["M9", 68.580, 200.248],
  ["M9", 68.580, 208.248],
  ["M9", 58.580, 192.248],
  ["M9", 58.580, 200.248],
  ["M9", 58.580, 208.248],
  ["M9", 168.580, 192.248],
  ["M9", 168.580, 200.248],
  ["M9", 168.580, 208.248],
  ["M9", 158.580, 192.248],
  ["M9", 158.580, 200.248],
  ["M9", 158.580, 208.248],
  ["M9", 268.580, 192.248],
  ["M9", 268.580, 200.248],
  ["M9", 268.580, 208.248],
  ["M9", 258.580, 192.248],
  ["M9", 258.580, 200.248],
  ["M9", 258.580, 208.248],
  ["M9", 368.580, 192.248],
  ["M9", 368.580, 200.248],
  ["M9", 368.580, 208.248],
  ["M9", 358.580, 192.248],
  ["M9", 358.580, 200.248],
  ["M9", 358.580, 208.248],
  ["M9", 468.580, 192.248],
  ["M9", 468.580, 200.248],
  ["M9", 468.580, 208.248],
  ["M9", 458.580, 192.248],
  ["M9", 458.580, 200.248],
  ["M9", 458.580, 208.248],
  ["M9", 568.580, 192.248],
  ["M9", 568.580, 200.248],
  ["M9", 568.580, 208.248],
  ["M9", 558.580, 192.248],
  ["M9", 558.580, 200.248],
  ["M9", 558.580, 208.248],
  ["M9", 18.580, 242.248],
  ["M9", 18.580, 250.248],
  ["M9", 18.580, 258.248],
  ["M9", 8.580, 242.248],
  ["M9", 8.580, 250.248],
  ["M9", 8.580, 258.248],
  ["M9", 118.580, 242.248],
  ["M9", 118.580, 250.248],
  ["M9", 118.580, 258.248],
  ["M9", 108.580, 242.248],
  ["M9", 108.580, 250.248],
  ["M9", 108.580, 258.248],
  ["M9", 218.580, 242.248],
  ["M9", 218.580, 250.248],
  ["M9", 218.580, 258.248],
  ["M9", 208.580, 242.248],
  ["M9", 208.580, 250.248],
  ["M9", 208.580, 258.248],
  ["M9", 318.580, 242.248],
  ["M9", 318.580, 250.248],
  ["M9", 318.580, 258.248],
  ["M9", 308.580, 242.248],
  ["M9", 308.580, 250.248],
  ["M9", 308.580, 258.248],
  ["M9", 418.580, 242.248],
  ["M9", 418.580, 250.248],
  ["M9", 418.580, 258.248],
  ["M9", 408.580, 242.248],
  ["M9", 408.580, 250.248],
  ["M9", 408.580, 258.248],
  ["M9", 518.580, 242.248],
  ["M9", 518.580, 250.248],
  ["M9", 518.580, 258.248],
  ["M9", 508.580, 242.248],
  ["M9", 508.580, 250.248],
  ["M9", 508.580, 258.248],
  ["M9", 618.580, 242.248],
  ["M9", 618.580, 250.248],
  ["M9", 618.580, 258.248],
  ["M9", 608.580, 242.248],
  ["M9", 608.580, 250.248],
  ["M9", 608.580, 258.248],
]
VSS = [
  ["M9", 63.580, 42.248],
  ["M9", 63.580, 50.248],
  ["M9", 63.580, 58.248],
  ["M9", 53.580, 42.248],
  ["M9", 53.580, 50.248],
  ["M9", 53.580, 58.248],
  ["M9", 163.580, 42.248],
  ["M9", 163.580, 50.248],
  ["M9", 163.580, 58.248],
  ["M9", 153.580, 42.248],
  ["M9", 153.580, 50.248],
  ["M9", 153.580, 58.248],
  ["M9", 263.580, 42.248],
  ["M9", 263.580, 50.248],
  ["M9", 263.580, 58.248],
  ["M9", 253.580, 42.248],
  ["M9", 253.580, 50.248],
  ["M9", 253.580, 58.248],
  ["M9", 363.580, 42.248],
  ["M9", 363.580, 50.248],
  ["M9", 363.580, 58.248],
  ["M9", 353.580, 42.248],
  ["M9", 353.580, 50.248],
  ["M9", 353.580, 58.248],
  ["M9", 463.580, 42.248],
  ["M9", 463.580, 50.248],
  ["M9", 463.580, 58.248],
  ["M9", 453.580, 42.248],
  ["M9", 453.580, 50.248],
  ["M9", 453.580, 58.248],
  ["M9", 563.580, 42.248],
  ["M9", 563.580, 50.248],
  ["M9", 563.580, 58.248],
  ["M9", 553.580, 42.248],
  ["M9", 553.580, 50.248],
  ["M9", 553.580, 58.248],
  ["M9", 13.580, 92.248],
  ["M9", 13.580, 100.248],
  ["M9", 13.580, 108.248],
  ["M9", 3.580, 92.248],
  ["M9", 3.580, 100.248],
  ["M9", 3.580, 108.248],
  ["M9", 113.580, 92.248],
  ["M9", 113.580, 100.248],
  ["M9", 113.580, 108.248],
  ["M9", 103.580, 92.248],
  ["M9", 103.580, 100.248],
  ["M9", 103.580, 108.248],
  ["M9", 213.580, 92.248],
  ["M9", 213.580, 100.248],
  ["M9", 213.580, 108.248],
  ["M9", 203.580, 92.248],
  ["M9", 203.580, 100.248],
  ["M9", 203.580, 108.248],
  ["M9", 313.580, 92.248],
  ["M9", 313.580, 100.248],
  ["M9", 313.580, 108.248],
  ["M9", 303.580, 92.248],
  ["M9", 303.580, 100.248],
  ["M9", 303.580, 108.248],
  ["M9", 413.580, 92.248],
  ["M9", 413.580, 100.248],
  ["M9", 413.580, 108.248],
  ["M9", 403.580, 92.248],
  ["M9", 403.580, 100.248],
  ["M9", 403.580, 108.248],
  ["M9", 513.580, 92.248],
  ["M9", 513.580, 100.248],
  ["M9", 513.580, 108.248],
  ["M9", 503.580, 92.248],
  ["M9", 503.580, 100.248],
  ["M9", 503.580, 108.248],
  ["M9", 613.580, 92.248],
  ["M9", 613.580, 100.248],
  ["M9", 613.580, 108.248],
  ["M9", 603.580, 92.248],
  ["M9", 603.580, 100.248],
  ["M9", 603.580, 108.248],
  ["M9", 63.580, 142.248],
  ["M9", 63.580, 150.248],
  ["M9", 63.580, 158.248],
  ["M9", 53.580, 142.248],
  ["M9", 53.580, 150.248],
  ["M9", 53.580, 158.248],
  ["M9", 163.580, 142.248],
  ["M9", 163.580, 150.248],
  ["M9", 163.580, 158.248],
  ["M9", 153.580, 142.248],
  ["M9", 153.580, 150.248],
  ["M9", 153.580, 158.248],
  ["M9", 263.580, 142.248],
  ["M9", 263.580, 150.248],
  ["M9", 263.580, 158.248],
  ["M9", 253.580, 142.248],
  ["M9", 253.580, 150.248],
  ["M9", 253.580, 158.248],
  ["M9", 363.580, 142.248],
  ["M9", 363.580, 150.248],
  ["M9", 363.580, 158.248],
  ["M9", 353.580, 142.248],
  ["M9", 353.580, 150.248],
  ["M9", 353.580, 158.248],
  ["M9", 463.580, 142.248],
  ["M9", 463.580, 150.248],
  ["M9", 463.580, 158.248],
  ["M9", 453.580, 142.248],
  ["M9", 453.580, 150.248],
  ["M9", 453.580, 158.248],
  ["M9", 563.580, 142.248],
  ["M9", 563.580, 150.248],
  ["M9", 563.580, 158.248],
  ["M9", 553.580, 142.248],
  ["M9", 553.580, 150.248],
  ["M9", 553.580, 158.248],
  ["M9", 13.580, 192.248],
  ["M9", 13.580, 200.248],
  ["M9", 13.580, 208.248],
  ["M9", 3.580, 192.248],
  ["M9", 3.580, 200.248],
  ["M9", 3.580, 208.248],
  ["M9", 113.580, 192.248],
  ["M9", 113.580, 200.248],
  ["M9", 113.580, 208.248],
  ["M9", 103.580, 192.248],
  ["M9", 103.580, 200.248],
  ["M9", 103.580, 208.248],
  ["M9", 213.580, 192.248],
  ["M9", 213.580, 200.248],
  ["M9", 213.580, 208.248],
  ["M9", 203.580, 192.248],
  ["M9", 203.580, 200.248],
  ["M9", 203.580, 208.248],
  ["M9", 313.580, 192.248],
  ["M9", 313.580, 200.248],
  ["M9", 313.580, 208.248],
  ["M9", 303.580, 192.248],
  ["M9", 303.580, 200.248],
  ["M9", 303.580, 208.248],
  ["M9", 413.580, 192.248],
  ["M9", 413.580, 200.248],
  ["M9", 413.580, 208.248],
  ["M9", 403.580, 192.248],
  ["M9", 403.580, 200.248],
  ["M9", 403.580, 208.248],
  ["M9", 513.580, 192.248],
  ["M9", 513.580, 200.248],
  ["M9", 513.580, 208.248],
  ["M9", 503.580, 192.248],
  ["M9", 503.580, 200.248],
  ["M9", 503.580, 208.248],
  ["M9", 613.580, 192.248],
  ["M9", 613.580, 200.248],
  ["M9", 613.580, 208.248],
  ["M9", 603.580, 192.248],
  ["M9", 603.580, 200.248],
  ["M9", 603.580, 208.248],
  ["M9", 63.580, 242.248],
  ["M9", 63.580, 250.248],
  ["M9", 63.580, 258.248],
  ["M9", 53.580, 242.248],
  ["M9", 53.580, 250.248],
  ["M9", 53.580, 258.248],
  ["M9", 163.580, 242.248],
  ["M9", 163.580, 250.248],
  ["M9", 163.580, 258.248],
  ["M9", 153.580, 242.248],
  ["M9", 153.580, 250.248],
  ["M9", 153.580, 258.248],
  ["M9", 263.580, 242.248],
  ["M9", 263.580, 250.248],
  ["M9", 263.580, 258.248],
  ["M9", 253.580, 242.248],
  ["M9", 253.580, 250.248],
  ["M9", 253.580, 258.248],
  ["M9", 363.580, 242.248],
  ["M9", 363.580, 250.248],
  ["M9", 363.580, 258.248],
  ["M9", 353.580, 242.248],
  ["M9", 353.580, 250.248],
  ["M9", 353.580, 258.248],
  ["M9", 463.580, 242.248],
  ["M9", 463.580, 250.248],
  ["M9", 463.580, 258.248],
  ["M9", 453.580, 242.248],
  ["M9", 453.580, 250.248],
  ["M9", 453.580, 258.248],
  ["M9", 563.580, 242.248],
  ["M9", 563.580, 250.248],
  ["M9", 563.580, 258.248],
  ["M9", 553.580, 242.248],
  ["M9", 553.580, 250.248],
  ["M9", 553.580, 258.248],
]
