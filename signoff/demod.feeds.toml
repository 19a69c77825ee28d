# Written by scripts/feed_points.tcl from the final DEF (make feeds). Do not edit.
[power]
sources.VDD = [
    ["TopMetal1", 1011.300, 1087.500],
    ["TopMetal1", 1011.300, 187.500],
    ["TopMetal1", 1011.300, 337.500],
    ["TopMetal1", 1011.300, 37.500],
    ["TopMetal1", 1011.300, 487.500],
    ["TopMetal1", 1011.300, 637.500],
    ["TopMetal1", 1011.300, 787.500],
    ["TopMetal1", 1011.300, 937.500],
    ["TopMetal1", 1023.080, 37.500],
    ["TopMetal1", 104.100, 1087.500],
    ["TopMetal1", 104.100, 187.500],
    ["TopMetal1", 104.100, 337.500],
    ["TopMetal1", 104.100, 37.500],
    ["TopMetal1", 104.100, 487.500],
    ["TopMetal1", 104.100, 637.500],
    ["TopMetal1", 104.100, 787.500],
    ["TopMetal1", 104.100, 937.500],
    ["TopMetal1", 1086.900, 1087.500],
    ["TopMetal1", 1086.900, 187.500],
    ["TopMetal1", 1086.900, 337.500],
    ["TopMetal1", 1086.900, 37.500],
    ["TopMetal1", 1086.900, 487.500],
    ["TopMetal1", 1086.900, 637.500],
    ["TopMetal1", 1086.900, 787.500],
    ["TopMetal1", 1086.900, 937.500],
    ["TopMetal1", 1162.500, 1087.500],
    ["TopMetal1", 1162.500, 187.500],
    ["TopMetal1", 1162.500, 337.500],
    ["TopMetal1", 1162.500, 37.500],
    ["TopMetal1", 1162.500, 487.500],
    ["TopMetal1", 1162.500, 637.500],
    ["TopMetal1", 1162.500, 787.500],
    ["TopMetal1", 1162.500, 937.500],
    ["TopMetal1", 1238.100, 1087.500],
    ["TopMetal1", 1238.100, 187.500],
    ["TopMetal1", 1238.100, 337.500],
    ["TopMetal1", 1238.100, 37.500],
    ["TopMetal1", 1238.100, 487.500],
    ["TopMetal1", 1238.100, 637.500],
    ["TopMetal1", 1238.100, 787.500],
    ["TopMetal1", 1238.100, 937.500],
    ["TopMetal1", 1313.700, 1087.500],
    ["TopMetal1", 1313.700, 187.500],
    ["TopMetal1", 1313.700, 337.500],
    ["TopMetal1", 1313.700, 37.500],
    ["TopMetal1", 1313.700, 487.500],
    ["TopMetal1", 1313.700, 637.500],
    ["TopMetal1", 1313.700, 787.500],
    ["TopMetal1", 1313.700, 937.500],
    ["TopMetal1", 1389.300, 187.500],
    ["TopMetal1", 1389.300, 337.500],
    ["TopMetal1", 1389.300, 37.500],
    ["TopMetal1", 1389.300, 487.500],
    ["TopMetal1", 1389.300, 637.500],
    ["TopMetal1", 1464.900, 187.500],
    ["TopMetal1", 1464.900, 337.500],
    ["TopMetal1", 1464.900, 37.500],
    ["TopMetal1", 1464.900, 487.500],
    ["TopMetal1", 1464.900, 637.500],
    ["TopMetal1", 1540.500, 187.500],
    ["TopMetal1", 1540.500, 337.500],
    ["TopMetal1", 1540.500, 37.500],
    ["TopMetal1", 1540.500, 487.500],
    ["TopMetal1", 1540.500, 637.500],
    ["TopMetal1", 1616.100, 187.500],
    ["TopMetal1", 1616.100, 337.500],
    ["TopMetal1", 1616.100, 37.500],
    ["TopMetal1", 1616.100, 487.500],
    ["TopMetal1", 1616.100, 637.500],
    ["TopMetal1", 1691.700, 187.500],
    ["TopMetal1", 1691.700, 337.500],
    ["TopMetal1", 1691.700, 37.500],
    ["TopMetal1", 1691.700, 487.500],
    ["TopMetal1", 1691.700, 637.500],
    ["TopMetal1", 179.700, 1087.500],
    ["TopMetal1", 179.700, 187.500],
    ["TopMetal1", 179.700, 337.500],
    ["TopMetal1", 179.700, 37.500],
    ["TopMetal1", 179.700, 487.500],
    ["TopMetal1", 179.700, 637.500],
    ["TopMetal1", 179.700, 787.500],
    ["TopMetal1", 179.700, 937.500],
    ["TopMetal1", 255.300, 1087.500],
    ["TopMetal1", 255.300, 187.500],
    ["TopMetal1", 255.300, 337.500],
    ["TopMetal1", 255.300, 37.500],
    ["TopMetal1", 255.300, 487.500],
    ["TopMetal1", 255.300, 637.500],
    ["TopMetal1", 255.300, 787.500],
    ["TopMetal1", 255.300, 937.500],
    ["TopMetal1", 28.500, 1087.500],
    ["TopMetal1", 28.500, 187.500],
    ["TopMetal1", 28.500, 337.500],
    ["TopMetal1", 28.500, 37.500],
    ["TopMetal1", 28.500, 487.500],
    ["TopMetal1", 28.500, 637.500],
    ["TopMetal1", 28.500, 787.500],
    ["TopMetal1", 28.500, 937.500],
    ["TopMetal1", 330.900, 1087.500],
    ["TopMetal1", 330.900, 187.500],
    ["TopMetal1", 330.900, 337.500],
    ["TopMetal1", 330.900, 37.500],
    ["TopMetal1", 330.900, 487.500],
    ["TopMetal1", 330.900, 637.500],
    ["TopMetal1", 330.900, 787.500],
    ["TopMetal1", 330.900, 937.500],
    ["TopMetal1", 406.500, 1087.500],
    ["TopMetal1", 406.500, 187.500],
    ["TopMetal1", 406.500, 337.500],
    ["TopMetal1", 406.500, 37.500],
    ["TopMetal1", 406.500, 487.500],
    ["TopMetal1", 406.500, 637.500],
    ["TopMetal1", 406.500, 787.500],
    ["TopMetal1", 406.500, 937.500],
    ["TopMetal1", 482.100, 1087.500],
    ["TopMetal1", 482.100, 187.500],
    ["TopMetal1", 482.100, 337.500],
    ["TopMetal1", 482.100, 37.500],
    ["TopMetal1", 482.100, 487.500],
    ["TopMetal1", 482.100, 637.500],
    ["TopMetal1", 482.100, 787.500],
    ["TopMetal1", 482.100, 937.500],
    ["TopMetal1", 557.700, 1087.500],
    ["TopMetal1", 557.700, 187.500],
    ["TopMetal1", 557.700, 337.500],
    ["TopMetal1", 557.700, 37.500],
    ["TopMetal1", 557.700, 487.500],
    ["TopMetal1", 557.700, 637.500],
    ["TopMetal1", 557.700, 787.500],
    ["TopMetal1", 557.700, 937.500],
    ["TopMetal1", 633.300, 1087.500],
    ["TopMetal1", 633.300, 187.500],
    ["TopMetal1", 633.300, 337.500],
    ["TopMetal1", 633.300, 37.500],
    ["TopMetal1", 633.300, 487.500],
    ["TopMetal1", 633.300, 637.500],
    ["TopMetal1", 633.300, 787.500],
    ["TopMetal1", 633.300, 937.500],
    ["TopMetal1", 708.900, 1087.500],
    ["TopMetal1", 708.900, 187.500],
    ["TopMetal1", 708.900, 337.500],
    ["TopMetal1", 708.900, 37.500],
    ["TopMetal1", 708.900, 487.500],
    ["TopMetal1", 708.900, 637.500],
    ["TopMetal1", 708.900, 787.500],
    ["TopMetal1", 708.900, 937.500],
    ["TopMetal1", 784.500, 1087.500],
    ["TopMetal1", 784.500, 187.500],
    ["TopMetal1", 784.500, 337.500],
    ["TopMetal1", 784.500, 37.500],
    ["TopMetal1", 784.500, 487.500],
    ["TopMetal1", 784.500, 637.500],
    ["TopMetal1", 784.500, 787.500],
    ["TopMetal1", 784.500, 937.500],
    ["TopMetal1", 860.100, 1087.500],
    ["TopMetal1", 860.100, 187.500],
    ["TopMetal1", 860.100, 337.500],
    ["TopMetal1", 860.100, 37.500],
    ["TopMetal1", 860.100, 487.500],
    ["TopMetal1", 860.100, 637.500],
    ["TopMetal1", 860.100, 787.500],
    ["TopMetal1", 860.100, 937.500],
    ["TopMetal1", 935.700, 1087.500],
    ["TopMetal1", 935.700, 187.500],
    ["TopMetal1", 935.700, 337.500],
    ["TopMetal1", 935.700, 37.500],
    ["TopMetal1", 935.700, 487.500],
    ["TopMetal1", 935.700, 637.500],
    ["TopMetal1", 935.700, 787.500],
    ["TopMetal1", 935.700, 937.500],
]
sources.VSS = [
    ["TopMetal1", 1029.920, 112.500],
    ["TopMetal1", 1049.100, 1012.500],
    ["TopMetal1", 1049.100, 112.500],
    ["TopMetal1", 1049.100, 1162.500],
    ["TopMetal1", 1049.100, 262.500],
    ["TopMetal1", 1049.100, 412.500],
    ["TopMetal1", 1049.100, 562.500],
    ["TopMetal1", 1049.100, 712.500],
    ["TopMetal1", 1049.100, 862.500],
    ["TopMetal1", 1124.700, 1012.500],
    ["TopMetal1", 1124.700, 112.500],
    ["TopMetal1", 1124.700, 1162.500],
    ["TopMetal1", 1124.700, 262.500],
    ["TopMetal1", 1124.700, 412.500],
    ["TopMetal1", 1124.700, 562.500],
    ["TopMetal1", 1124.700, 712.500],
    ["TopMetal1", 1124.700, 862.500],
    ["TopMetal1", 1200.300, 1012.500],
    ["TopMetal1", 1200.300, 112.500],
    ["TopMetal1", 1200.300, 1162.500],
    ["TopMetal1", 1200.300, 262.500],
    ["TopMetal1", 1200.300, 412.500],
    ["TopMetal1", 1200.300, 562.500],
    ["TopMetal1", 1200.300, 712.500],
    ["TopMetal1", 1200.300, 862.500],
    ["TopMetal1", 1275.900, 1012.500],
    ["TopMetal1", 1275.900, 112.500],
    ["TopMetal1", 1275.900, 1162.500],
    ["TopMetal1", 1275.900, 262.500],
    ["TopMetal1", 1275.900, 412.500],
    ["TopMetal1", 1275.900, 562.500],
    ["TopMetal1", 1275.900, 712.500],
    ["TopMetal1", 1275.900, 862.500],
    ["TopMetal1", 1351.500, 1012.500],
    ["TopMetal1", 1351.500, 112.500],
    ["TopMetal1", 1351.500, 1162.500],
    ["TopMetal1", 1351.500, 262.500],
    ["TopMetal1", 1351.500, 412.500],
    ["TopMetal1", 1351.500, 562.500],
    ["TopMetal1", 1351.500, 712.500],
    ["TopMetal1", 1351.500, 862.500],
    ["TopMetal1", 141.900, 1012.500],
    ["TopMetal1", 141.900, 112.500],
    ["TopMetal1", 141.900, 1162.500],
    ["TopMetal1", 141.900, 262.500],
    ["TopMetal1", 141.900, 412.500],
    ["TopMetal1", 141.900, 562.500],
    ["TopMetal1", 141.900, 712.500],
    ["TopMetal1", 141.900, 862.500],
    ["TopMetal1", 1427.100, 112.500],
    ["TopMetal1", 1427.100, 262.500],
    ["TopMetal1", 1427.100, 412.500],
    ["TopMetal1", 1427.100, 562.500],
    ["TopMetal1", 1427.100, 712.500],
    ["TopMetal1", 1502.700, 112.500],
    ["TopMetal1", 1502.700, 262.500],
    ["TopMetal1", 1502.700, 412.500],
    ["TopMetal1", 1502.700, 562.500],
    ["TopMetal1", 1502.700, 712.500],
    ["TopMetal1", 1578.300, 112.500],
    ["TopMetal1", 1578.300, 262.500],
    ["TopMetal1", 1578.300, 412.500],
    ["TopMetal1", 1578.300, 562.500],
    ["TopMetal1", 1578.300, 712.500],
    ["TopMetal1", 1653.900, 112.500],
    ["TopMetal1", 1653.900, 262.500],
    ["TopMetal1", 1653.900, 412.500],
    ["TopMetal1", 1653.900, 562.500],
    ["TopMetal1", 1653.900, 712.500],
    ["TopMetal1", 1729.500, 112.500],
    ["TopMetal1", 1729.500, 262.500],
    ["TopMetal1", 1729.500, 412.500],
    ["TopMetal1", 1729.500, 562.500],
    ["TopMetal1", 1729.500, 712.500],
    ["TopMetal1", 217.500, 1012.500],
    ["TopMetal1", 217.500, 112.500],
    ["TopMetal1", 217.500, 1162.500],
    ["TopMetal1", 217.500, 262.500],
    ["TopMetal1", 217.500, 412.500],
    ["TopMetal1", 217.500, 562.500],
    ["TopMetal1", 217.500, 712.500],
    ["TopMetal1", 217.500, 862.500],
    ["TopMetal1", 293.100, 1012.500],
    ["TopMetal1", 293.100, 112.500],
    ["TopMetal1", 293.100, 1162.500],
    ["TopMetal1", 293.100, 262.500],
    ["TopMetal1", 293.100, 412.500],
    ["TopMetal1", 293.100, 562.500],
    ["TopMetal1", 293.100, 712.500],
    ["TopMetal1", 293.100, 862.500],
    ["TopMetal1", 368.700, 1012.500],
    ["TopMetal1", 368.700, 112.500],
    ["TopMetal1", 368.700, 1162.500],
    ["TopMetal1", 368.700, 262.500],
    ["TopMetal1", 368.700, 412.500],
    ["TopMetal1", 368.700, 562.500],
    ["TopMetal1", 368.700, 712.500],
    ["TopMetal1", 368.700, 862.500],
    ["TopMetal1", 444.300, 1012.500],
    ["TopMetal1", 444.300, 112.500],
    ["TopMetal1", 444.300, 1162.500],
    ["TopMetal1", 444.300, 262.500],
    ["TopMetal1", 444.300, 412.500],
    ["TopMetal1", 444.300, 562.500],
    ["TopMetal1", 444.300, 712.500],
    ["TopMetal1", 444.300, 862.500],
    ["TopMetal1", 519.900, 1012.500],
    ["TopMetal1", 519.900, 112.500],
    ["TopMetal1", 519.900, 1162.500],
    ["TopMetal1", 519.900, 262.500],
    ["TopMetal1", 519.900, 412.500],
    ["TopMetal1", 519.900, 562.500],
    ["TopMetal1", 519.900, 712.500],
    ["TopMetal1", 519.900, 862.500],
    ["TopMetal1", 595.500, 1012.500],
    ["TopMetal1", 595.500, 112.500],
    ["TopMetal1", 595.500, 1162.500],
    ["TopMetal1", 595.500, 262.500],
    ["TopMetal1", 595.500, 412.500],
    ["TopMetal1", 595.500, 562.500],
    ["TopMetal1", 595.500, 712.500],
    ["TopMetal1", 595.500, 862.500],
    ["TopMetal1", 66.300, 1012.500],
    ["TopMetal1", 66.300, 112.500],
    ["TopMetal1", 66.300, 1162.500],
    ["TopMetal1", 66.300, 262.500],
    ["TopMetal1", 66.300, 412.500],
    ["TopMetal1", 66.300, 562.500],
    ["TopMetal1", 66.300, 712.500],
    ["TopMetal1", 66.300, 862.500],
    ["TopMetal1", 671.100, 1012.500],
    ["TopMetal1", 671.100, 112.500],
    ["TopMetal1", 671.100, 1162.500],
    ["TopMetal1", 671.100, 262.500],
    ["TopMetal1", 671.100, 412.500],
    ["TopMetal1", 671.100, 562.500],
    ["TopMetal1", 671.100, 712.500],
    ["TopMetal1", 671.100, 862.500],
    ["TopMetal1", 746.700, 1012.500],
    ["TopMetal1", 746.700, 112.500],
    ["TopMetal1", 746.700, 1162.500],
    ["TopMetal1", 746.700, 262.500],
    ["TopMetal1", 746.700, 412.500],
    ["TopMetal1", 746.700, 562.500],
    ["TopMetal1", 746.700, 712.500],
    ["TopMetal1", 746.700, 862.500],
    ["TopMetal1", 822.300, 1012.500],
    ["TopMetal1", 822.300, 112.500],
    ["TopMetal1", 822.300, 1162.500],
    ["TopMetal1", 822.300, 262.500],
    ["TopMetal1", 822.300, 412.500],
    ["TopMetal1", 822.300, 562.500],
    ["TopMetal1", 822.300, 712.500],
    ["TopMetal1", 822.300, 862.500],
    ["TopMetal1", 897.900, 1012.500],
    ["TopMetal1", 897.900, 112.500],
    ["TopMetal1", 897.900, 1162.500],
    ["TopMetal1", 897.900, 262.500],
    ["TopMetal1", 897.900, 412.500],
    ["TopMetal1", 897.900, 562.500],
    ["TopMetal1", 897.900, 712.500],
    ["TopMetal1", 897.900, 862.500],
    ["TopMetal1", 973.500, 1012.500],
    ["TopMetal1", 973.500, 112.500],
    ["TopMetal1", 973.500, 1162.500],
    ["TopMetal1", 973.500, 262.500],
    ["TopMetal1", 973.500, 412.500],
    ["TopMetal1", 973.500, 562.500],
    ["TopMetal1", 973.500, 712.500],
    ["TopMetal1", 973.500, 862.500],
]
