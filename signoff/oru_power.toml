# Supply feed points for static drop, written by flow/scripts/power_sources.tcl
[power]
sources.VDD = [
  ["TopMetal1", 85.68, 36.34],
  ["TopMetal1", 85.68, 136.34],
  ["TopMetal1", 85.68, 236.34],
  ["TopMetal1", 85.68, 336.34],
  ["TopMetal1", 85.68, 436.34],
  ["TopMetal1", 85.68, 536.34],
  ["TopMetal1", 85.68, 636.34],
  ["TopMetal1", 85.68, 736.34],
  ["TopMetal1", 85.68, 836.34],
  ["TopMetal1", 85.68, 936.34],
  ["TopMetal1", 85.68, 1036.34],
  ["TopMetal1", 85.68, 1136.34],
  ["TopMetal1", 85.68, 1236.34],
  ["TopMetal1", 85.68, 1336.34],
  ["TopMetal1", 85.68, 1436.34],
  ["TopMetal1", 85.68, 1536.34],
  ["TopMetal1", 186.48, 36.34],
  ["TopMetal1", 186.48, 136.34],
  ["TopMetal1", 186.48, 236.34],
  ["TopMetal1", 186.48, 336.34],
  ["TopMetal1", 186.48, 436.34],
  ["TopMetal1", 186.48, 536.34],
  ["TopMetal1", 186.48, 636.34],
  ["TopMetal1", 186.48, 736.34],
  ["TopMetal1", 186.48, 836.34],
  ["TopMetal1", 186.48, 936.34],
  ["TopMetal1", 186.48, 1036.34],
  ["TopMetal1", 186.48, 1136.34],
  ["TopMetal1", 186.48, 1236.34],
  ["TopMetal1", 186.48, 1336.34],
  ["TopMetal1", 186.48, 1436.34],
  ["TopMetal1", 186.48, 1536.34],
  ["TopMetal1", 287.28, 36.34],
  ["TopMetal1", 287.28, 136.34],
  ["TopMetal1", 287.28, 236.34],
  ["TopMetal1", 287.28, 336.34],
  ["TopMetal1", 287.28, 436.34],
  ["TopMetal1", 287.28, 536.34],
  ["TopMetal1", 287.28, 636.34],
  ["TopMetal1", 287.28, 736.34],
  ["TopMetal1", 287.28, 836.34],
  ["TopMetal1", 287.28, 936.34],
  ["TopMetal1", 287.28, 1036.34],
  ["TopMetal1", 287.28, 1136.34],
  ["TopMetal1", 287.28, 1236.34],
  ["TopMetal1", 287.28, 1336.34],
  ["TopMetal1", 287.28, 1436.34],
  ["TopMetal1", 287.28, 1536.34],
  ["TopMetal1", 388.08, 36.34],
  ["TopMetal1", 388.08, 136.34],
  ["TopMetal1", 388.08, 236.34],
  ["TopMetal1", 388.08, 336.34],
  ["TopMetal1", 388.08, 436.34],
  ["TopMetal1", 388.08, 536.34],
  ["TopMetal1", 388.08, 636.34],
  ["TopMetal1", 388.08, 736.34],
  ["TopMetal1", 388.08, 836.34],
  ["TopMetal1", 388.08, 936.34],
  ["TopMetal1", 388.08, 1036.34],
  ["TopMetal1", 388.08, 1136.34],
  ["TopMetal1", 388.08, 1236.34],
  ["TopMetal1", 388.08, 1336.34],
  ["TopMetal1", 388.08, 1436.34],
  ["TopMetal1", 388.08, 1536.34],
  ["TopMetal1", 488.88, 36.34],
  ["TopMetal1", 488.88, 136.34],
  ["TopMetal1", 488.88, 236.34],
  ["TopMetal1", 488.88, 336.34],
  ["TopMetal1", 488.88, 436.34],
  ["TopMetal1", 488.88, 536.34],
  ["TopMetal1", 488.88, 636.34],
  ["TopMetal1", 488.88, 736.34],
  ["TopMetal1", 488.88, 836.34],
  ["TopMetal1", 488.88, 936.34],
  ["TopMetal1", 488.88, 1036.34],
  ["TopMetal1", 488.88, 1136.34],
  ["TopMetal1", 488.88, 1236.34],
  ["TopMetal1", 488.88, 1336.34],
  ["TopMetal1", 488.88, 1436.34],
  ["TopMetal1", 488.88, 1536.34],
  ["TopMetal1", 589.68, 36.34],
  ["TopMetal1", 589.68, 136.34],
  ["TopMetal1", 589.68, 236.34],
  ["TopMetal1", 589.68, 336.34],
  ["TopMetal1", 589.68, 436.34],
  ["TopMetal1", 589.68, 536.34],
  ["TopMetal1", 589.68, 636.34],
  ["TopMetal1", 589.68, 736.34],
  ["TopMetal1", 589.68, 836.34],
  ["TopMetal1", 589.68, 936.34],
  ["TopMetal1", 589.68, 1036.34],
  ["TopMetal1", 589.68, 1136.34],
  ["TopMetal1", 589.68, 1236.34],
  ["TopMetal1", 589.68, 1336.34],
  ["TopMetal1", 589.68, 1436.34],
  ["TopMetal1", 589.68, 1536.34],
  ["TopMetal1", 690.48, 36.34],
  ["TopMetal1", 690.48, 136.34],
  ["TopMetal1", 690.48, 236.34],
  ["TopMetal1", 690.48, 336.34],
  ["TopMetal1", 690.48, 436.34],
  ["TopMetal1", 690.48, 536.34],
  ["TopMetal1", 690.48, 636.34],
  ["TopMetal1", 690.48, 736.34],
  ["TopMetal1", 690.48, 836.34],
  ["TopMetal1", 690.48, 936.34],
  ["TopMetal1", 690.48, 1036.34],
  ["TopMetal1", 690.48, 1136.34],
  ["TopMetal1", 690.48, 1236.34],
  ["TopMetal1", 690.48, 1336.34],
  ["TopMetal1", 690.48, 1436.34],
  ["TopMetal1", 690.48, 1536.34],
  ["TopMetal1", 791.28, 36.34],
  ["TopMetal1", 791.28, 136.34],
  ["TopMetal1", 791.28, 236.34],
  ["TopMetal1", 791.28, 336.34],
  ["TopMetal1", 791.28, 436.34],
  ["TopMetal1", 791.28, 536.34],
  ["TopMetal1", 791.28, 636.34],
  ["TopMetal1", 791.28, 736.34],
  ["TopMetal1", 791.28, 836.34],
  ["TopMetal1", 791.28, 936.34],
  ["TopMetal1", 791.28, 1036.34],
  ["TopMetal1", 791.28, 1136.34],
  ["TopMetal1", 791.28, 1236.34],
  ["TopMetal1", 791.28, 1336.34],
  ["TopMetal1", 791.28, 1436.34],
  ["TopMetal1", 791.28, 1536.34],
  ["TopMetal1", 892.08, 36.34],
  ["TopMetal1", 892.08, 136.34],
  ["TopMetal1", 892.08, 236.34],
  ["TopMetal1", 892.08, 336.34],
  ["TopMetal1", 892.08, 436.34],
  ["TopMetal1", 892.08, 536.34],
  ["TopMetal1", 892.08, 636.34],
  ["TopMetal1", 892.08, 736.34],
  ["TopMetal1", 892.08, 836.34],
  ["TopMetal1", 892.08, 936.34],
  ["TopMetal1", 892.08, 1036.34],
  ["TopMetal1", 892.08, 1136.34],
  ["TopMetal1", 892.08, 1236.34],
  ["TopMetal1", 892.08, 1336.34],
  ["TopMetal1", 892.08, 1436.34],
  ["TopMetal1", 892.08, 1536.34],
  ["TopMetal1", 992.88, 36.34],
  ["TopMetal1", 992.88, 136.34],
  ["TopMetal1", 992.88, 236.34],
  ["TopMetal1", 992.88, 336.34],
  ["TopMetal1", 992.88, 436.34],
  ["TopMetal1", 992.88, 536.34],
  ["TopMetal1", 992.88, 636.34],
  ["TopMetal1", 992.88, 736.34],
  ["TopMetal1", 992.88, 836.34],
  ["TopMetal1", 992.88, 936.34],
  ["TopMetal1", 992.88, 1036.34],
  ["TopMetal1", 992.88, 1136.34],
  ["TopMetal1", 992.88, 1236.34],
  ["TopMetal1", 992.88, 1336.34],
  ["TopMetal1", 992.88, 1436.34],
  ["TopMetal1", 992.88, 1536.34],
  ["TopMetal1", 1093.68, 36.34],
  ["TopMetal1", 1093.68, 136.34],
  ["TopMetal1", 1093.68, 236.34],
  ["TopMetal1", 1093.68, 336.34],
  ["TopMetal1", 1093.68, 436.34],
  ["TopMetal1", 1093.68, 536.34],
  ["TopMetal1", 1093.68, 636.34],
  ["TopMetal1", 1093.68, 736.34],
  ["TopMetal1", 1093.68, 836.34],
  ["TopMetal1", 1093.68, 936.34],
  ["TopMetal1", 1093.68, 1036.34],
  ["TopMetal1", 1093.68, 1136.34],
  ["TopMetal1", 1093.68, 1236.34],
  ["TopMetal1", 1093.68, 1336.34],
  ["TopMetal1", 1093.68, 1436.34],
  ["TopMetal1", 1093.68, 1536.34],
  ["TopMetal1", 1194.48, 36.34],
  ["TopMetal1", 1194.48, 136.34],
  ["TopMetal1", 1194.48, 236.34],
  ["TopMetal1", 1194.48, 336.34],
  ["TopMetal1", 1194.48, 436.34],
  ["TopMetal1", 1194.48, 536.34],
  ["TopMetal1", 1194.48, 636.34],
  ["TopMetal1", 1194.48, 736.34],
  ["TopMetal1", 1194.48, 836.34],
  ["TopMetal1", 1194.48, 936.34],
  ["TopMetal1", 1194.48, 1036.34],
  ["TopMetal1", 1194.48, 1136.34],
  ["TopMetal1", 1194.48, 1236.34],
  ["TopMetal1", 1194.48, 1336.34],
  ["TopMetal1", 1194.48, 1436.34],
  ["TopMetal1", 1194.48, 1536.34],
  ["TopMetal1", 1295.28, 36.34],
  ["TopMetal1", 1295.28, 136.34],
  ["TopMetal1", 1295.28, 236.34],
  ["TopMetal1", 1295.28, 336.34],
  ["TopMetal1", 1295.28, 436.34],
  ["TopMetal1", 1295.28, 536.34],
  ["TopMetal1", 1295.28, 636.34],
  ["TopMetal1", 1295.28, 736.34],
  ["TopMetal1", 1295.28, 836.34],
  ["TopMetal1", 1295.28, 936.34],
  ["TopMetal1", 1295.28, 1036.34],
  ["TopMetal1", 1295.28, 1136.34],
  ["TopMetal1", 1295.28, 1236.34],
  ["TopMetal1", 1295.28, 1336.34],
  ["TopMetal1", 1295.28, 1436.34],
  ["TopMetal1", 1295.28, 1536.34],
  ["TopMetal1", 1396.08, 36.34],
  ["TopMetal1", 1396.08, 136.34],
  ["TopMetal1", 1396.08, 236.34],
  ["TopMetal1", 1396.08, 336.34],
  ["TopMetal1", 1396.08, 436.34],
  ["TopMetal1", 1396.08, 536.34],
  ["TopMetal1", 1396.08, 636.34],
  ["TopMetal1", 1396.08, 736.34],
  ["TopMetal1", 1396.08, 836.34],
  ["TopMetal1", 1396.08, 936.34],
  ["TopMetal1", 1396.08, 1036.34],
  ["TopMetal1", 1396.08, 1136.34],
  ["TopMetal1", 1396.08, 1236.34],
  ["TopMetal1", 1396.08, 1336.34],
  ["TopMetal1", 1396.08, 1436.34],
  ["TopMetal1", 1396.08, 1536.34],
  ["TopMetal1", 1496.88, 36.34],
  ["TopMetal1", 1496.88, 136.34],
  ["TopMetal1", 1496.88, 236.34],
  ["TopMetal1", 1496.88, 336.34],
  ["TopMetal1", 1496.88, 436.34],
  ["TopMetal1", 1496.88, 536.34],
  ["TopMetal1", 1496.88, 636.34],
  ["TopMetal1", 1496.88, 736.34],
  ["TopMetal1", 1496.88, 836.34],
  ["TopMetal1", 1496.88, 936.34],
  ["TopMetal1", 1496.88, 1036.34],
  ["TopMetal1", 1496.88, 1136.34],
  ["TopMetal1", 1496.88, 1236.34],
  ["TopMetal1", 1496.88, 1336.34],
  ["TopMetal1", 1496.88, 1436.34],
  ["TopMetal1", 1496.88, 1536.34],
  ["TopMetal1", 1597.68, 36.34],
  ["TopMetal1", 1597.68, 136.34],
  ["TopMetal1", 1597.68, 236.34],
  ["TopMetal1", 1597.68, 336.34],
  ["TopMetal1", 1597.68, 436.34],
  ["TopMetal1", 1597.68, 536.34],
  ["TopMetal1", 1597.68, 636.34],
  ["TopMetal1", 1597.68, 736.34],
  ["TopMetal1", 1597.68, 836.34],
  ["TopMetal1", 1597.68, 936.34],
  ["TopMetal1", 1597.68, 1036.34],
  ["TopMetal1", 1597.68, 1136.34],
  ["TopMetal1", 1597.68, 1236.34],
  ["TopMetal1", 1597.68, 1336.34],
  ["TopMetal1", 1597.68, 1436.34],
  ["TopMetal1", 1597.68, 1536.34],
  ["TopMetal1", 1698.48, 36.34],
  ["TopMetal1", 1698.48, 136.34],
  ["TopMetal1", 1698.48, 236.34],
  ["TopMetal1", 1698.48, 336.34],
  ["TopMetal1", 1698.48, 436.34],
  ["TopMetal1", 1698.48, 536.34],
  ["TopMetal1", 1698.48, 636.34],
  ["TopMetal1", 1698.48, 736.34],
  ["TopMetal1", 1698.48, 836.34],
  ["TopMetal1", 1698.48, 936.34],
  ["TopMetal1", 1698.48, 1036.34],
  ["TopMetal1", 1698.48, 1136.34],
  ["TopMetal1", 1698.48, 1236.34],
  ["TopMetal1", 1698.48, 1336.34],
  ["TopMetal1", 1698.48, 1436.34],
  ["TopMetal1", 1698.48, 1536.34],
  ["TopMetal1", 1799.28, 36.34],
  ["TopMetal1", 1799.28, 136.34],
  ["TopMetal1", 1799.28, 236.34],
  ["TopMetal1", 1799.28, 336.34],
  ["TopMetal1", 1799.28, 436.34],
  ["TopMetal1", 1799.28, 536.34],
  ["TopMetal1", 1799.28, 636.34],
  ["TopMetal1", 1799.28, 736.34],
  ["TopMetal1", 1799.28, 836.34],
  ["TopMetal1", 1799.28, 936.34],
  ["TopMetal1", 1799.28, 1036.34],
  ["TopMetal1", 1799.28, 1136.34],
  ["TopMetal1", 1799.28, 1236.34],
  ["TopMetal1", 1799.28, 1336.34],
  ["TopMetal1", 1799.28, 1436.34],
  ["TopMetal1", 1799.28, 1536.34],
  ["TopMetal1", 1900.08, 36.34],
  ["TopMetal1", 1900.08, 136.34],
  ["TopMetal1", 1900.08, 236.34],
  ["TopMetal1", 1900.08, 336.34],
  ["TopMetal1", 1900.08, 436.34],
  ["TopMetal1", 1900.08, 536.34],
  ["TopMetal1", 1900.08, 636.34],
  ["TopMetal1", 1900.08, 736.34],
  ["TopMetal1", 1900.08, 836.34],
  ["TopMetal1", 1900.08, 936.34],
  ["TopMetal1", 1900.08, 1036.34],
  ["TopMetal1", 1900.08, 1136.34],
  ["TopMetal1", 1900.08, 1236.34],
  ["TopMetal1", 1900.08, 1336.34],
  ["TopMetal1", 1900.08, 1436.34],
  ["TopMetal1", 1900.08, 1536.34],
  ["TopMetal1", 2000.88, 36.34],
  ["TopMetal1", 2000.88, 136.34],
  ["TopMetal1", 2000.88, 236.34],
  ["TopMetal1", 2000.88, 336.34],
  ["TopMetal1", 2000.88, 436.34],
  ["TopMetal1", 2000.88, 536.34],
  ["TopMetal1", 2000.88, 636.34],
  ["TopMetal1", 2000.88, 736.34],
  ["TopMetal1", 2000.88, 836.34],
  ["TopMetal1", 2000.88, 936.34],
  ["TopMetal1", 2000.88, 1036.34],
  ["TopMetal1", 2000.88, 1136.34],
  ["TopMetal1", 2000.88, 1236.34],
  ["TopMetal1", 2000.88, 1336.34],
  ["TopMetal1", 2000.88, 1436.34],
  ["TopMetal1", 2000.88, 1536.34],
  ["TopMetal1", 2101.68, 36.34],
  ["TopMetal1", 2101.68, 136.34],
  ["TopMetal1", 2101.68, 236.34],
  ["TopMetal1", 2101.68, 336.34],
  ["TopMetal1", 2101.68, 436.34],
  ["TopMetal1", 2101.68, 536.34],
  ["TopMetal1", 2101.68, 636.34],
  ["TopMetal1", 2101.68, 736.34],
  ["TopMetal1", 2101.68, 836.34],
  ["TopMetal1", 2101.68, 936.34],
  ["TopMetal1", 2101.68, 1036.34],
  ["TopMetal1", 2101.68, 1136.34],
  ["TopMetal1", 2101.68, 1236.34],
  ["TopMetal1", 2101.68, 1336.34],
  ["TopMetal1", 2101.68, 1436.34],
  ["TopMetal1", 2101.68, 1536.34],
  ["TopMetal1", 2202.48, 36.34],
  ["TopMetal1", 2202.48, 136.34],
  ["TopMetal1", 2202.48, 236.34],
  ["TopMetal1", 2202.48, 336.34],
  ["TopMetal1", 2202.48, 436.34],
  ["TopMetal1", 2202.48, 536.34],
  ["TopMetal1", 2202.48, 636.34],
  ["TopMetal1", 2202.48, 736.34],
  ["TopMetal1", 2202.48, 836.34],
  ["TopMetal1", 2202.48, 936.34],
  ["TopMetal1", 2202.48, 1036.34],
  ["TopMetal1", 2202.48, 1136.34],
  ["TopMetal1", 2202.48, 1236.34],
  ["TopMetal1", 2202.48, 1336.34],
  ["TopMetal1", 2202.48, 1436.34],
  ["TopMetal1", 2202.48, 1536.34],
]
sources.VSS = [
  ["TopMetal1", 35.28, 86.34],
  ["TopMetal1", 35.28, 186.34],
  ["TopMetal1", 35.28, 286.34],
  ["TopMetal1", 35.28, 386.34],
  ["TopMetal1", 35.28, 486.34],
  ["TopMetal1", 35.28, 586.34],
  ["TopMetal1", 35.28, 686.34],
  ["TopMetal1", 35.28, 786.34],
  ["TopMetal1", 35.28, 886.34],
  ["TopMetal1", 35.28, 986.34],
  ["TopMetal1", 35.28, 1086.34],
  ["TopMetal1", 35.28, 1186.34],
  ["TopMetal1", 35.28, 1286.34],
  ["TopMetal1", 35.28, 1386.34],
  ["TopMetal1", 35.28, 1486.34],
  ["TopMetal1", 35.28, 1586.34],
  ["TopMetal1", 136.08, 86.34],
  ["TopMetal1", 136.08, 186.34],
  ["TopMetal1", 136.08, 286.34],
  ["TopMetal1", 136.08, 386.34],
  ["TopMetal1", 136.08, 486.34],
  ["TopMetal1", 136.08, 586.34],
  ["TopMetal1", 136.08, 686.34],
  ["TopMetal1", 136.08, 786.34],
  ["TopMetal1", 136.08, 886.34],
  ["TopMetal1", 136.08, 986.34],
  ["TopMetal1", 136.08, 1086.34],
  ["TopMetal1", 136.08, 1186.34],
  ["TopMetal1", 136.08, 1286.34],
  ["TopMetal1", 136.08, 1386.34],
  ["TopMetal1", 136.08, 1486.34],
  ["TopMetal1", 136.08, 1586.34],
  ["TopMetal1", 236.88, 86.34],
  ["TopMetal1", 236.88, 186.34],
  ["TopMetal1", 236.88, 286.34],
  ["TopMetal1", 236.88, 386.34],
  ["TopMetal1", 236.88, 486.34],
  ["TopMetal1", 236.88, 586.34],
  ["TopMetal1", 236.88, 686.34],
  ["TopMetal1", 236.88, 786.34],
  ["TopMetal1", 236.88, 886.34],
  ["TopMetal1", 236.88, 986.34],
  ["TopMetal1", 236.88, 1086.34],
  ["TopMetal1", 236.88, 1186.34],
  ["TopMetal1", 236.88, 1286.34],
  ["TopMetal1", 236.88, 1386.34],
  ["TopMetal1", 236.88, 1486.34],
  ["TopMetal1", 236.88, 1586.34],
  ["TopMetal1", 337.68, 86.34],
  ["TopMetal1", 337.68, 186.34],
  ["TopMetal1", 337.68, 286.34],
  ["TopMetal1", 337.68, 386.34],
  ["TopMetal1", 337.68, 486.34],
  ["TopMetal1", 337.68, 586.34],
  ["TopMetal1", 337.68, 686.34],
  ["TopMetal1", 337.68, 786.34],
  ["TopMetal1", 337.68, 886.34],
  ["TopMetal1", 337.68, 986.34],
  ["TopMetal1", 337.68, 1086.34],
  ["TopMetal1", 337.68, 1186.34],
  ["TopMetal1", 337.68, 1286.34],
  ["TopMetal1", 337.68, 1386.34],
  ["TopMetal1", 337.68, 1486.34],
  ["TopMetal1", 337.68, 1586.34],
  ["TopMetal1", 438.48, 86.34],
  ["TopMetal1", 438.48, 186.34],
  ["TopMetal1", 438.48, 286.34],
  ["TopMetal1", 438.48, 386.34],
  ["TopMetal1", 438.48, 486.34],
  ["TopMetal1", 438.48, 586.34],
  ["TopMetal1", 438.48, 686.34],
  ["TopMetal1", 438.48, 786.34],
  ["TopMetal1", 438.48, 886.34],
  ["TopMetal1", 438.48, 986.34],
  ["TopMetal1", 438.48, 1086.34],
  ["TopMetal1", 438.48, 1186.34],
  ["TopMetal1", 438.48, 1286.34],
  ["TopMetal1", 438.48, 1386.34],
  ["TopMetal1", 438.48, 1486.34],
  ["TopMetal1", 438.48, 1586.34],
  ["TopMetal1", 539.28, 86.34],
  ["TopMetal1", 539.28, 186.34],
  ["TopMetal1", 539.28, 286.34],
  ["TopMetal1", 539.28, 386.34],
  ["TopMetal1", 539.28, 486.34],
  ["TopMetal1", 539.28, 586.34],
  ["TopMetal1", 539.28, 686.34],
  ["TopMetal1", 539.28, 786.34],
  ["TopMetal1", 539.28, 886.34],
  ["TopMetal1", 539.28, 986.34],
  ["TopMetal1", 539.28, 1086.34],
  ["TopMetal1", 539.28, 1186.34],
  ["TopMetal1", 539.28, 1286.34],
  ["TopMetal1", 539.28, 1386.34],
  ["TopMetal1", 539.28, 1486.34],
  ["TopMetal1", 539.28, 1586.34],
  ["TopMetal1", 640.08, 86.34],
  ["TopMetal1", 640.08, 186.34],
  ["TopMetal1", 640.08, 286.34],
  ["TopMetal1", 640.08, 386.34],
  ["TopMetal1", 640.08, 486.34],
  ["TopMetal1", 640.08, 586.34],
  ["TopMetal1", 640.08, 686.34],
  ["TopMetal1", 640.08, 786.34],
  ["TopMetal1", 640.08, 886.34],
  ["TopMetal1", 640.08, 986.34],
  ["TopMetal1", 640.08, 1086.34],
  ["TopMetal1", 640.08, 1186.34],
  ["TopMetal1", 640.08, 1286.34],
  ["TopMetal1", 640.08, 1386.34],
  ["TopMetal1", 640.08, 1486.34],
  ["TopMetal1", 640.08, 1586.34],
  ["TopMetal1", 740.88, 86.34],
  ["TopMetal1", 740.88, 186.34],
  ["TopMetal1", 740.88, 286.34],
  ["TopMetal1", 740.88, 386.34],
  ["TopMetal1", 740.88, 486.34],
  ["TopMetal1", 740.88, 586.34],
  ["TopMetal1", 740.88, 686.34],
  ["TopMetal1", 740.88, 786.34],
  ["TopMetal1", 740.88, 886.34],
  ["TopMetal1", 740.88, 986.34],
  ["TopMetal1", 740.88, 1086.34],
  ["TopMetal1", 740.88, 1186.34],
  ["TopMetal1", 740.88, 1286.34],
  ["TopMetal1", 740.88, 1386.34],
  ["TopMetal1", 740.88, 1486.34],
  ["TopMetal1", 740.88, 1586.34],
  ["TopMetal1", 841.68, 86.34],
  ["TopMetal1", 841.68, 186.34],
  ["TopMetal1", 841.68, 286.34],
  ["TopMetal1", 841.68, 386.34],
  ["TopMetal1", 841.68, 486.34],
  ["TopMetal1", 841.68, 586.34],
  ["TopMetal1", 841.68, 686.34],
  ["TopMetal1", 841.68, 786.34],
  ["TopMetal1", 841.68, 886.34],
  ["TopMetal1", 841.68, 986.34],
  ["TopMetal1", 841.68, 1086.34],
  ["TopMetal1", 841.68, 1186.34],
  ["TopMetal1", 841.68, 1286.34],
  ["TopMetal1", 841.68, 1386.34],
  ["TopMetal1", 841.68, 1486.34],
  ["TopMetal1", 841.68, 1586.34],
  ["TopMetal1", 942.48, 86.34],
  ["TopMetal1", 942.48, 186.34],
  ["TopMetal1", 942.48, 286.34],
  ["TopMetal1", 942.48, 386.34],
  ["TopMetal1", 942.48, 486.34],
  ["TopMetal1", 942.48, 586.34],
  ["TopMetal1", 942.48, 686.34],
  ["TopMetal1", 942.48, 786.34],
  ["TopMetal1", 942.48, 886.34],
  ["TopMetal1", 942.48, 986.34],
  ["TopMetal1", 942.48, 1086.34],
  ["TopMetal1", 942.48, 1186.34],
  ["TopMetal1", 942.48, 1286.34],
  ["TopMetal1", 942.48, 1386.34],
  ["TopMetal1", 942.48, 1486.34],
  ["TopMetal1", 942.48, 1586.34],
  ["TopMetal1", 1043.28, 86.34],
  ["TopMetal1", 1043.28, 186.34],
  ["TopMetal1", 1043.28, 286.34],
  ["TopMetal1", 1043.28, 386.34],
  ["TopMetal1", 1043.28, 486.34],
  ["TopMetal1", 1043.28, 586.34],
  ["TopMetal1", 1043.28, 686.34],
  ["TopMetal1", 1043.28, 786.34],
  ["TopMetal1", 1043.28, 886.34],
  ["TopMetal1", 1043.28, 986.34],
  ["TopMetal1", 1043.28, 1086.34],
  ["TopMetal1", 1043.28, 1186.34],
  ["TopMetal1", 1043.28, 1286.34],
  ["TopMetal1", 1043.28, 1386.34],
  ["TopMetal1", 1043.28, 1486.34],
  ["TopMetal1", 1043.28, 1586.34],
  ["TopMetal1", 1144.08, 86.34],
  ["TopMetal1", 1144.08, 186.34],
  ["TopMetal1", 1144.08, 286.34],
  ["TopMetal1", 1144.08, 386.34],
  ["TopMetal1", 1144.08, 486.34],
  ["TopMetal1", 1144.08, 586.34],
  ["TopMetal1", 1144.08, 686.34],
  ["TopMetal1", 1144.08, 786.34],
  ["TopMetal1", 1144.08, 886.34],
  ["TopMetal1", 1144.08, 986.34],
  ["TopMetal1", 1144.08, 1086.34],
  ["TopMetal1", 1144.08, 1186.34],
  ["TopMetal1", 1144.08, 1286.34],
  ["TopMetal1", 1144.08, 1386.34],
  ["TopMetal1", 1144.08, 1486.34],
  ["TopMetal1", 1144.08, 1586.34],
  ["TopMetal1", 1244.88, 86.34],
  ["TopMetal1", 1244.88, 186.34],
  ["TopMetal1", 1244.88, 286.34],
  ["TopMetal1", 1244.88, 386.34],
  ["TopMetal1", 1244.88, 486.34],
  ["TopMetal1", 1244.88, 586.34],
  ["TopMetal1", 1244.88, 686.34],
  ["TopMetal1", 1244.88, 786.34],
  ["TopMetal1", 1244.88, 886.34],
  ["TopMetal1", 1244.88, 986.34],
  ["TopMetal1", 1244.88, 1086.34],
  ["TopMetal1", 1244.88, 1186.34],
  ["TopMetal1", 1244.88, 1286.34],
  ["TopMetal1", 1244.88, 1386.34],
  ["TopMetal1", 1244.88, 1486.34],
  ["TopMetal1", 1244.88, 1586.34],
  ["TopMetal1", 1345.68, 86.34],
  ["TopMetal1", 1345.68, 186.34],
  ["TopMetal1", 1345.68, 286.34],
  ["TopMetal1", 1345.68, 386.34],
  ["TopMetal1", 1345.68, 486.34],
  ["TopMetal1", 1345.68, 586.34],
  ["TopMetal1", 1345.68, 686.34],
  ["TopMetal1", 1345.68, 786.34],
  ["TopMetal1", 1345.68, 886.34],
  ["TopMetal1", 1345.68, 986.34],
  ["TopMetal1", 1345.68, 1086.34],
  ["TopMetal1", 1345.68, 1186.34],
  ["TopMetal1", 1345.68, 1286.34],
  ["TopMetal1", 1345.68, 1386.34],
  ["TopMetal1", 1345.68, 1486.34],
  ["TopMetal1", 1345.68, 1586.34],
  ["TopMetal1", 1446.48, 86.34],
  ["TopMetal1", 1446.48, 186.34],
  ["TopMetal1", 1446.48, 286.34],
  ["TopMetal1", 1446.48, 386.34],
  ["TopMetal1", 1446.48, 486.34],
  ["TopMetal1", 1446.48, 586.34],
  ["TopMetal1", 1446.48, 686.34],
  ["TopMetal1", 1446.48, 786.34],
  ["TopMetal1", 1446.48, 886.34],
  ["TopMetal1", 1446.48, 986.34],
  ["TopMetal1", 1446.48, 1086.34],
  ["TopMetal1", 1446.48, 1186.34],
  ["TopMetal1", 1446.48, 1286.34],
  ["TopMetal1", 1446.48, 1386.34],
  ["TopMetal1", 1446.48, 1486.34],
  ["TopMetal1", 1446.48, 1586.34],
  ["TopMetal1", 1547.28, 86.34],
  ["TopMetal1", 1547.28, 186.34],
  ["TopMetal1", 1547.28, 286.34],
  ["TopMetal1", 1547.28, 386.34],
  ["TopMetal1", 1547.28, 486.34],
  ["TopMetal1", 1547.28, 586.34],
  ["TopMetal1", 1547.28, 686.34],
  ["TopMetal1", 1547.28, 786.34],
  ["TopMetal1", 1547.28, 886.34],
  ["TopMetal1", 1547.28, 986.34],
  ["TopMetal1", 1547.28, 1086.34],
  ["TopMetal1", 1547.28, 1186.34],
  ["TopMetal1", 1547.28, 1286.34],
  ["TopMetal1", 1547.28, 1386.34],
  ["TopMetal1", 1547.28, 1486.34],
  ["TopMetal1", 1547.28, 1586.34],
  ["TopMetal1", 1648.08, 86.34],
  ["TopMetal1", 1648.08, 186.34],
  ["TopMetal1", 1648.08, 286.34],
  ["TopMetal1", 1648.08, 386.34],
  ["TopMetal1", 1648.08, 486.34],
  ["TopMetal1", 1648.08, 586.34],
  ["TopMetal1", 1648.08, 686.34],
  ["TopMetal1", 1648.08, 786.34],
  ["TopMetal1", 1648.08, 886.34],
  ["TopMetal1", 1648.08, 986.34],
  ["TopMetal1", 1648.08, 1086.34],
  ["TopMetal1", 1648.08, 1186.34],
  ["TopMetal1", 1648.08, 1286.34],
  ["TopMetal1", 1648.08, 1386.34],
  ["TopMetal1", 1648.08, 1486.34],
  ["TopMetal1", 1648.08, 1586.34],
  ["TopMetal1", 1748.88, 86.34],
  ["TopMetal1", 1748.88, 186.34],
  ["TopMetal1", 1748.88, 286.34],
  ["TopMetal1", 1748.88, 386.34],
  ["TopMetal1", 1748.88, 486.34],
  ["TopMetal1", 1748.88, 586.34],
  ["TopMetal1", 1748.88, 686.34],
  ["TopMetal1", 1748.88, 786.34],
  ["TopMetal1", 1748.88, 886.34],
  ["TopMetal1", 1748.88, 986.34],
  ["TopMetal1", 1748.88, 1086.34],
  ["TopMetal1", 1748.88, 1186.34],
  ["TopMetal1", 1748.88, 1286.34],
  ["TopMetal1", 1748.88, 1386.34],
  ["TopMetal1", 1748.88, 1486.34],
  ["TopMetal1", 1748.88, 1586.34],
  ["TopMetal1", 1849.68, 86.34],
  ["TopMetal1", 1849.68, 186.34],
  ["TopMetal1", 1849.68, 286.34],
  ["TopMetal1", 1849.68, 386.34],
  ["TopMetal1", 1849.68, 486.34],
  ["TopMetal1", 1849.68, 586.34],
  ["TopMetal1", 1849.68, 686.34],
  ["TopMetal1", 1849.68, 786.34],
  ["TopMetal1", 1849.68, 886.34],
  ["TopMetal1", 1849.68, 986.34],
  ["TopMetal1", 1849.68, 1086.34],
  ["TopMetal1", 1849.68, 1186.34],
  ["TopMetal1", 1849.68, 1286.34],
  ["TopMetal1", 1849.68, 1386.34],
  ["TopMetal1", 1849.68, 1486.34],
  ["TopMetal1", 1849.68, 1586.34],
  ["TopMetal1", 1950.48, 86.34],
  ["TopMetal1", 1950.48, 186.34],
  ["TopMetal1", 1950.48, 286.34],
  ["TopMetal1", 1950.48, 386.34],
  ["TopMetal1", 1950.48, 486.34],
  ["TopMetal1", 1950.48, 586.34],
  ["TopMetal1", 1950.48, 686.34],
  ["TopMetal1", 1950.48, 786.34],
  ["TopMetal1", 1950.48, 886.34],
  ["TopMetal1", 1950.48, 986.34],
  ["TopMetal1", 1950.48, 1086.34],
  ["TopMetal1", 1950.48, 1186.34],
  ["TopMetal1", 1950.48, 1286.34],
  ["TopMetal1", 1950.48, 1386.34],
  ["TopMetal1", 1950.48, 1486.34],
  ["TopMetal1", 1950.48, 1586.34],
  ["TopMetal1", 2051.28, 86.34],
  ["TopMetal1", 2051.28, 186.34],
  ["TopMetal1", 2051.28, 286.34],
  ["TopMetal1", 2051.28, 386.34],
  ["TopMetal1", 2051.28, 486.34],
  ["TopMetal1", 2051.28, 586.34],
  ["TopMetal1", 2051.28, 686.34],
  ["TopMetal1", 2051.28, 786.34],
  ["TopMetal1", 2051.28, 886.34],
  ["TopMetal1", 2051.28, 986.34],
  ["TopMetal1", 2051.28, 1086.34],
  ["TopMetal1", 2051.28, 1186.34],
  ["TopMetal1", 2051.28, 1286.34],
  ["TopMetal1", 2051.28, 1386.34],
  ["TopMetal1", 2051.28, 1486.34],
  ["TopMetal1", 2051.28, 1586.34],
  ["TopMetal1", 2152.08, 86.34],
  ["TopMetal1", 2152.08, 186.34],
  ["TopMetal1", 2152.08, 286.34],
  ["TopMetal1", 2152.08, 386.34],
  ["TopMetal1", 2152.08, 486.34],
  ["TopMetal1", 2152.08, 586.34],
  ["TopMetal1", 2152.08, 686.34],
  ["TopMetal1", 2152.08, 786.34],
  ["TopMetal1", 2152.08, 886.34],
  ["TopMetal1", 2152.08, 986.34],
  ["TopMetal1", 2152.08, 1086.34],
  ["TopMetal1", 2152.08, 1186.34],
  ["TopMetal1", 2152.08, 1286.34],
  ["TopMetal1", 2152.08, 1386.34],
  ["TopMetal1", 2152.08, 1486.34],
  ["TopMetal1", 2152.08, 1586.34],
]
