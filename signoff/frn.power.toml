# Supply feed points of frn's outline, shared by both revisions

[power]
# feed points written by flow/feed_points.tcl from the placed design
sources.VDD = [
    ["TopMetal1", 76.86, 75.00],
    ["TopMetal1", 76.86, 225.00],
    ["TopMetal1", 76.86, 375.00],
    ["TopMetal1", 76.86, 525.00],
    ["TopMetal1", 76.86, 675.00],
    ["TopMetal1", 76.86, 825.00],
    ["TopMetal1", 76.86, 975.00],
    ["TopMetal1", 76.86, 1125.00],
    ["TopMetal1", 76.86, 1275.00],
    ["TopMetal1", 76.86, 1425.00],
    ["TopMetal1", 76.86, 1575.00],
    ["TopMetal1", 76.86, 1725.00],
    ["TopMetal1", 76.86, 1875.00],
    ["TopMetal1", 76.86, 2025.00],
    ["TopMetal1", 228.06, 75.00],
    ["TopMetal1", 228.06, 225.00],
    ["TopMetal1", 228.06, 375.00],
    ["TopMetal1", 228.06, 525.00],
    ["TopMetal1", 228.06, 675.00],
    ["TopMetal1", 228.06, 825.00],
    ["TopMetal1", 228.06, 975.00],
    ["TopMetal1", 228.06, 1125.00],
    ["TopMetal1", 228.06, 1275.00],
    ["TopMetal1", 228.06, 1425.00],
    ["TopMetal1", 228.06, 1575.00],
    ["TopMetal1", 228.06, 1725.00],
    ["TopMetal1", 228.06, 1875.00],
    ["TopMetal1", 228.06, 2025.00],
    ["TopMetal1", 379.26, 75.00],
    ["TopMetal1", 379.26, 225.00],
    ["TopMetal1", 379.26, 375.00],
    ["TopMetal1", 379.26, 525.00],
    ["TopMetal1", 379.26, 675.00],
    ["TopMetal1", 379.26, 825.00],
    ["TopMetal1", 379.26, 975.00],
    ["TopMetal1", 379.26, 1125.00],
    ["TopMetal1", 379.26, 1275.00],
    ["TopMetal1", 379.26, 1425.00],
    ["TopMetal1", 379.26, 1575.00],
    ["TopMetal1", 379.26, 1725.00],
    ["TopMetal1", 379.26, 1875.00],
    ["TopMetal1", 379.26, 2025.00],
    ["TopMetal1", 530.46, 75.00],
    ["TopMetal1", 530.46, 225.00],
    ["TopMetal1", 530.46, 375.00],
    ["TopMetal1", 530.46, 525.00],
    ["TopMetal1", 530.46, 675.00],
    ["TopMetal1", 530.46, 825.00],
    ["TopMetal1", 530.46, 975.00],
    ["TopMetal1", 530.46, 1125.00],
    ["TopMetal1", 530.46, 1275.00],
    ["TopMetal1", 530.46, 1425.00],
    ["TopMetal1", 530.46, 1575.00],
    ["TopMetal1", 530.46, 1725.00],
    ["TopMetal1", 530.46, 1875.00],
    ["TopMetal1", 530.46, 2025.00],
    ["TopMetal1", 681.66, 75.00],
    ["TopMetal1", 681.66, 225.00],
    ["TopMetal1", 681.66, 375.00],
    ["TopMetal1", 681.66, 525.00],
    ["TopMetal1", 681.66, 675.00],
    ["TopMetal1", 681.66, 825.00],
    ["TopMetal1", 681.66, 975.00],
    ["TopMetal1", 681.66, 1125.00],
    ["TopMetal1", 681.66, 1275.00],
    ["TopMetal1", 681.66, 1425.00],
    ["TopMetal1", 681.66, 1575.00],
    ["TopMetal1", 681.66, 1725.00],
    ["TopMetal1", 681.66, 1875.00],
    ["TopMetal1", 681.66, 2025.00],
    ["TopMetal1", 832.86, 75.00],
    ["TopMetal1", 832.86, 225.00],
    ["TopMetal1", 832.86, 375.00],
    ["TopMetal1", 832.86, 525.00],
    ["TopMetal1", 832.86, 675.00],
    ["TopMetal1", 832.86, 825.00],
    ["TopMetal1", 832.86, 975.00],
    ["TopMetal1", 832.86, 1125.00],
    ["TopMetal1", 832.86, 1275.00],
    ["TopMetal1", 832.86, 1425.00],
    ["TopMetal1", 832.86, 1575.00],
    ["TopMetal1", 832.86, 1725.00],
    ["TopMetal1", 832.86, 1875.00],
    ["TopMetal1", 832.86, 2025.00],
    ["TopMetal1", 984.06, 75.00],
    ["TopMetal1", 984.06, 225.00],
    ["TopMetal1", 984.06, 375.00],
    ["TopMetal1", 984.06, 525.00],
    ["TopMetal1", 984.06, 675.00],
    ["TopMetal1", 984.06, 825.00],
    ["TopMetal1", 984.06, 975.00],
    ["TopMetal1", 984.06, 1125.00],
    ["TopMetal1", 984.06, 1275.00],
    ["TopMetal1", 984.06, 1425.00],
    ["TopMetal1", 984.06, 1575.00],
    ["TopMetal1", 984.06, 1725.00],
    ["TopMetal1", 984.06, 1875.00],
    ["TopMetal1", 984.06, 2025.00],
    ["TopMetal1", 1135.26, 75.00],
    ["TopMetal1", 1135.26, 225.00],
    ["TopMetal1", 1135.26, 375.00],
    ["TopMetal1", 1135.26, 525.00],
    ["TopMetal1", 1135.26, 675.00],
    ["TopMetal1", 1135.26, 825.00],
    ["TopMetal1", 1135.26, 975.00],
    ["TopMetal1", 1135.26, 1125.00],
    ["TopMetal1", 1135.26, 1275.00],
    ["TopMetal1", 1135.26, 1425.00],
    ["TopMetal1", 1135.26, 1575.00],
    ["TopMetal1", 1135.26, 1725.00],
    ["TopMetal1", 1135.26, 1875.00],
    ["TopMetal1", 1135.26, 2025.00],
    ["TopMetal1", 1286.46, 75.00],
    ["TopMetal1", 1286.46, 225.00],
    ["TopMetal1", 1286.46, 375.00],
    ["TopMetal1", 1286.46, 525.00],
    ["TopMetal1", 1286.46, 675.00],
    ["TopMetal1", 1286.46, 825.00],
    ["TopMetal1", 1286.46, 975.00],
    ["TopMetal1", 1286.46, 1125.00],
    ["TopMetal1", 1286.46, 1275.00],
    ["TopMetal1", 1286.46, 1425.00],
    ["TopMetal1", 1286.46, 1575.00],
    ["TopMetal1", 1286.46, 1725.00],
    ["TopMetal1", 1286.46, 1875.00],
    ["TopMetal1", 1286.46, 2025.00],
    ["TopMetal1", 1437.66, 75.00],
    ["TopMetal1", 1437.66, 225.00],
    ["TopMetal1", 1437.66, 375.00],
    ["TopMetal1", 1437.66, 525.00],
    ["TopMetal1", 1437.66, 675.00],
    ["TopMetal1", 1437.66, 825.00],
    ["TopMetal1", 1437.66, 975.00],
    ["TopMetal1", 1437.66, 1125.00],
    ["TopMetal1", 1437.66, 1275.00],
    ["TopMetal1", 1437.66, 1425.00],
    ["TopMetal1", 1437.66, 1575.00],
    ["TopMetal1", 1437.66, 1725.00],
    ["TopMetal1", 1437.66, 1875.00],
    ["TopMetal1", 1437.66, 2025.00]
]
sources.VSS = [
    ["TopMetal1", 39.06, 75.00],
    ["TopMetal1", 39.06, 225.00],
    ["TopMetal1", 39.06, 375.00],
    ["TopMetal1", 39.06, 525.00],
    ["TopMetal1", 39.06, 675.00],
    ["TopMetal1", 39.06, 825.00],
    ["TopMetal1", 39.06, 975.00],
    ["TopMetal1", 39.06, 1125.00],
    ["TopMetal1", 39.06, 1275.00],
    ["TopMetal1", 39.06, 1425.00],
    ["TopMetal1", 39.06, 1575.00],
    ["TopMetal1", 39.06, 1725.00],
    ["TopMetal1", 39.06, 1875.00],
    ["TopMetal1", 39.06, 2025.00],
    ["TopMetal1", 190.26, 75.00],
    ["TopMetal1", 190.26, 225.00],
    ["TopMetal1", 190.26, 375.00],
    ["TopMetal1", 190.26, 525.00],
    ["TopMetal1", 190.26, 675.00],
    ["TopMetal1", 190.26, 825.00],
    ["TopMetal1", 190.26, 975.00],
    ["TopMetal1", 190.26, 1125.00],
    ["TopMetal1", 190.26, 1275.00],
    ["TopMetal1", 190.26, 1425.00],
    ["TopMetal1", 190.26, 1575.00],
    ["TopMetal1", 190.26, 1725.00],
    ["TopMetal1", 190.26, 1875.00],
    ["TopMetal1", 190.26, 2025.00],
    ["TopMetal1", 341.46, 75.00],
    ["TopMetal1", 341.46, 225.00],
    ["TopMetal1", 341.46, 375.00],
    ["TopMetal1", 341.46, 525.00],
    ["TopMetal1", 341.46, 675.00],
    ["TopMetal1", 341.46, 825.00],
    ["TopMetal1", 341.46, 975.00],
    ["TopMetal1", 341.46, 1125.00],
    ["TopMetal1", 341.46, 1275.00],
    ["TopMetal1", 341.46, 1425.00],
    ["TopMetal1", 341.46, 1575.00],
    ["TopMetal1", 341.46, 1725.00],
    ["TopMetal1", 341.46, 1875.00],
    ["TopMetal1", 341.46, 2025.00],
    ["TopMetal1", 492.66, 75.00],
    ["TopMetal1", 492.66, 225.00],
    ["TopMetal1", 492.66, 375.00],
    ["TopMetal1", 492.66, 525.00],
    ["TopMetal1", 492.66, 675.00],
    ["TopMetal1", 492.66, 825.00],
    ["TopMetal1", 492.66, 975.00],
    ["TopMetal1", 492.66, 1125.00],
    ["TopMetal1", 492.66, 1275.00],
    ["TopMetal1", 492.66, 1425.00],
    ["TopMetal1", 492.66, 1575.00],
    ["TopMetal1", 492.66, 1725.00],
    ["TopMetal1", 492.66, 1875.00],
    ["TopMetal1", 492.66, 2025.00],
    ["TopMetal1", 643.86, 75.00],
    ["TopMetal1", 643.86, 225.00],
    ["TopMetal1", 643.86, 375.00],
    ["TopMetal1", 643.86, 525.00],
    ["TopMetal1", 643.86, 675.00],
    ["TopMetal1", 643.86, 825.00],
    ["TopMetal1", 643.86, 975.00],
    ["TopMetal1", 643.86, 1125.00],
    ["TopMetal1", 643.86, 1275.00],
    ["TopMetal1", 643.86, 1425.00],
    ["TopMetal1", 643.86, 1575.00],
    ["TopMetal1", 643.86, 1725.00],
    ["TopMetal1", 643.86, 1875.00],
    ["TopMetal1", 643.86, 2025.00],
    ["TopMetal1", 795.06, 75.00],
    ["TopMetal1", 795.06, 225.00],
    ["TopMetal1", 795.06, 375.00],
    ["TopMetal1", 795.06, 525.00],
    ["TopMetal1", 795.06, 675.00],
    ["TopMetal1", 795.06, 825.00],
    ["TopMetal1", 795.06, 975.00],
    ["TopMetal1", 795.06, 1125.00],
    ["TopMetal1", 795.06, 1275.00],
    ["TopMetal1", 795.06, 1425.00],
    ["TopMetal1", 795.06, 1575.00],
    ["TopMetal1", 795.06, 1725.00],
    ["TopMetal1", 795.06, 1875.00],
    ["TopMetal1", 795.06, 2025.00],
    ["TopMetal1", 946.26, 75.00],
    ["TopMetal1", 946.26, 225.00],
    ["TopMetal1", 946.26, 375.00],
    ["TopMetal1", 946.26, 525.00],
    ["TopMetal1", 946.26, 675.00],
    ["TopMetal1", 946.26, 825.00],
    ["TopMetal1", 946.26, 975.00],
    ["TopMetal1", 946.26, 1125.00],
    ["TopMetal1", 946.26, 1275.00],
    ["TopMetal1", 946.26, 1425.00],
    ["TopMetal1", 946.26, 1575.00],
    ["TopMetal1", 946.26, 1725.00],
    ["TopMetal1", 946.26, 1875.00],
    ["TopMetal1", 946.26, 2025.00],
    ["TopMetal1", 1097.46, 75.00],
    ["TopMetal1", 1097.46, 225.00],
    ["TopMetal1", 1097.46, 375.00],
    ["TopMetal1", 1097.46, 525.00],
    ["TopMetal1", 1097.46, 675.00],
    ["TopMetal1", 1097.46, 825.00],
    ["TopMetal1", 1097.46, 975.00],
    ["TopMetal1", 1097.46, 1125.00],
    ["TopMetal1", 1097.46, 1275.00],
    ["TopMetal1", 1097.46, 1425.00],
    ["TopMetal1", 1097.46, 1575.00],
    ["TopMetal1", 1097.46, 1725.00],
    ["TopMetal1", 1097.46, 1875.00],
    ["TopMetal1", 1097.46, 2025.00],
    ["TopMetal1", 1248.66, 75.00],
    ["TopMetal1", 1248.66, 225.00],
    ["TopMetal1", 1248.66, 375.00],
    ["TopMetal1", 1248.66, 525.00],
    ["TopMetal1", 1248.66, 675.00],
    ["TopMetal1", 1248.66, 825.00],
    ["TopMetal1", 1248.66, 975.00],
    ["TopMetal1", 1248.66, 1125.00],
    ["TopMetal1", 1248.66, 1275.00],
    ["TopMetal1", 1248.66, 1425.00],
    ["TopMetal1", 1248.66, 1575.00],
    ["TopMetal1", 1248.66, 1725.00],
    ["TopMetal1", 1248.66, 1875.00],
    ["TopMetal1", 1248.66, 2025.00],
    ["TopMetal1", 1399.86, 75.00],
    ["TopMetal1", 1399.86, 225.00],
    ["TopMetal1", 1399.86, 375.00],
    ["TopMetal1", 1399.86, 525.00],
    ["TopMetal1", 1399.86, 675.00],
    ["TopMetal1", 1399.86, 825.00],
    ["TopMetal1", 1399.86, 975.00],
    ["TopMetal1", 1399.86, 1125.00],
    ["TopMetal1", 1399.86, 1275.00],
    ["TopMetal1", 1399.86, 1425.00],
    ["TopMetal1", 1399.86, 1575.00],
    ["TopMetal1", 1399.86, 1725.00],
    ["TopMetal1", 1399.86, 1875.00],
    ["TopMetal1", 1399.86, 2025.00]
]
