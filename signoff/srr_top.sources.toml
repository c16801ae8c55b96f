# written by flow/srr_top.sources.tcl from the power grid of srr_top
[power]
sources.VDD = [
  ["M9", 1014.825, 16.667],
  ["M9", 1014.825, 25.000],
  ["M9", 1014.825, 33.333],
  ["M9", 1027.325, 16.667],
  ["M9", 1027.325, 25.000],
  ["M9", 1027.325, 33.333],
  ["M9", 114.825, 16.667],
  ["M9", 114.825, 25.000],
  ["M9", 114.825, 33.333],
  ["M9", 127.325, 16.667],
  ["M9", 127.325, 25.000],
  ["M9", 127.325, 33.333],
  ["M9", 14.825, 16.667],
  ["M9", 14.825, 25.000],
  ["M9", 14.825, 33.333],
  ["M9", 164.825, 66.667],
  ["M9", 164.825, 75.000],
  ["M9", 164.825, 83.333],
  ["M9", 177.325, 66.667],
  ["M9", 177.325, 75.000],
  ["M9", 177.325, 83.333],
  ["M9", 214.825, 16.667],
  ["M9", 214.825, 25.000],
  ["M9", 214.825, 33.333],
  ["M9", 227.325, 16.667],
  ["M9", 227.325, 25.000],
  ["M9", 227.325, 33.333],
  ["M9", 264.825, 66.667],
  ["M9", 264.825, 75.000],
  ["M9", 264.825, 83.333],
  ["M9", 27.325, 16.667],
  ["M9", 27.325, 25.000],
  ["M9", 27.325, 33.333],
  ["M9", 277.325, 66.667],
  ["M9", 277.325, 75.000],
  ["M9", 277.325, 83.333],
  ["M9", 314.825, 16.667],
  ["M9", 314.825, 25.000],
  ["M9", 314.825, 33.333],
  ["M9", 327.325, 16.667],
  ["M9", 327.325, 25.000],
  ["M9", 327.325, 33.333],
  ["M9", 364.825, 66.667],
  ["M9", 364.825, 75.000],
  ["M9", 364.825, 83.333],
  ["M9", 377.325, 66.667],
  ["M9", 377.325, 75.000],
  ["M9", 377.325, 83.333],
  ["M9", 414.825, 16.667],
  ["M9", 414.825, 25.000],
  ["M9", 414.825, 33.333],
  ["M9", 427.325, 16.667],
  ["M9", 427.325, 25.000],
  ["M9", 427.325, 33.333],
  ["M9", 464.825, 66.667],
  ["M9", 464.825, 75.000],
  ["M9", 464.825, 83.333],
  ["M9", 477.325, 66.667],
  ["M9", 477.325, 75.000],
  ["M9", 477.325, 83.333],
  ["M9", 514.825, 16.667],
  ["M9", 514.825, 25.000],
  ["M9", 514.825, 33.333],
  ["M9", 527.325, 16.667],
  ["M9", 527.325, 25.000],
  ["M9", 527.325, 33.333],
  ["M9", 564.825, 66.667],
  ["M9", 564.825, 75.000],
  ["M9", 564.825, 83.333],
  ["M9", 577.325, 66.667],
  ["M9", 577.325, 75.000],
  ["M9", 577.325, 83.333],
  ["M9", 614.825, 16.667],
  ["M9", 614.825, 25.000],
  ["M9", 614.825, 33.333],
  ["M9", 627.325, 16.667],
  ["M9", 627.325, 25.000],
  ["M9", 627.325, 33.333],
  ["M9", 64.825, 66.667],
  ["M9", 64.825, 75.000],
  ["M9", 64.825, 83.333],
  ["M9", 664.825, 66.667],
  ["M9", 664.825, 75.000],
  ["M9", 664.825, 83.333],
  ["M9", 677.325, 66.667],
  ["M9", 677.325, 75.000],
  ["M9", 677.325, 83.333],
  ["M9", 714.825, 16.667],
  ["M9", 714.825, 25.000],
  ["M9", 714.825, 33.333],
  ["M9", 727.325, 16.667],
  ["M9", 727.325, 25.000],
  ["M9", 727.325, 33.333],
  ["M9", 764.825, 66.667],
  ["M9", 764.825, 75.000],
  ["M9", 764.825, 83.333],
  ["M9", 77.325, 66.667],
  ["M9", 77.325, 75.000],
  ["M9", 77.325, 83.333],
  ["M9", 777.325, 66.667],
  ["M9", 777.325, 75.000],
  ["M9", 777.325, 83.333],
  ["M9", 814.825, 16.667],
  ["M9", 814.825, 25.000],
  ["M9", 814.825, 33.333],
  ["M9", 827.325, 16.667],
  ["M9", 827.325, 25.000],
  ["M9", 827.325, 33.333],
  ["M9", 864.825, 66.667],
  ["M9", 864.825, 75.000],
  ["M9", 864.825, 83.333],
  ["M9", 877.325, 66.667],
  ["M9", 877.325, 75.000],
  ["M9", 877.325, 83.333],
  ["M9", 914.825, 16.667],
  ["M9", 914.825, 25.000],
  ["M9", 914.825, 33.333],
  ["M9", 927.325, 16.667],
  ["M9", 927.325, 25.000],
  ["M9", 927.325, 33.333],
  ["M9", 964.825, 66.667],
  ["M9", 964.825, 75.000],
  ["M9", 964.825, 83.333],
  ["M9", 977.325, 66.667],
  ["M9", 977.325, 75.000],
  ["M9", 977.325, 83.333]
]
sources.VSS = [
  ["M9", 1021.075, 66.667],
  ["M9", 1021.075, 75.000],
  ["M9", 1021.075, 83.333],
  ["M9", 1033.575, 66.667],
  ["M9", 1033.575, 75.000],
  ["M9", 1033.575, 83.333],
  ["M9", 121.075, 66.667],
  ["M9", 121.075, 75.000],
  ["M9", 121.075, 83.333],
  ["M9", 133.575, 66.667],
  ["M9", 133.575, 75.000],
  ["M9", 133.575, 83.333],
  ["M9", 171.075, 16.667],
  ["M9", 171.075, 25.000],
  ["M9", 171.075, 33.333],
  ["M9", 183.575, 16.667],
  ["M9", 183.575, 25.000],
  ["M9", 183.575, 33.333],
  ["M9", 21.075, 66.667],
  ["M9", 21.075, 75.000],
  ["M9", 21.075, 83.333],
  ["M9", 221.075, 66.667],
  ["M9", 221.075, 75.000],
  ["M9", 221.075, 83.333],
  ["M9", 233.575, 66.667],
  ["M9", 233.575, 75.000],
  ["M9", 233.575, 83.333],
  ["M9", 271.075, 16.667],
  ["M9", 271.075, 25.000],
  ["M9", 271.075, 33.333],
  ["M9", 283.575, 16.667],
  ["M9", 283.575, 25.000],
  ["M9", 283.575, 33.333],
  ["M9", 321.075, 66.667],
  ["M9", 321.075, 75.000],
  ["M9", 321.075, 83.333],
  ["M9", 33.575, 66.667],
  ["M9", 33.575, 75.000],
  ["M9", 33.575, 83.333],
  ["M9", 333.575, 66.667],
  ["M9", 333.575, 75.000],
  ["M9", 333.575, 83.333],
  ["M9", 371.075, 16.667],
  ["M9", 371.075, 25.000],
  ["M9", 371.075, 33.333],
  ["M9", 383.575, 16.667],
  ["M9", 383.575, 25.000],
  ["M9", 383.575, 33.333],
  ["M9", 421.075, 66.667],
  ["M9", 421.075, 75.000],
  ["M9", 421.075, 83.333],
  ["M9", 433.575, 66.667],
  ["M9", 433.575, 75.000],
  ["M9", 433.575, 83.333],
  ["M9", 471.075, 16.667],
  ["M9", 471.075, 25.000],
  ["M9", 471.075, 33.333],
  ["M9", 483.575, 16.667],
  ["M9", 483.575, 25.000],
  ["M9", 483.575, 33.333],
  ["M9", 521.075, 66.667],
  ["M9", 521.075, 75.000],
  ["M9", 521.075, 83.333],
  ["M9", 533.575, 66.667],
  ["M9", 533.575, 75.000],
  ["M9", 533.575, 83.333],
  ["M9", 571.075, 16.667],
  ["M9", 571.075, 25.000],
  ["M9", 571.075, 33.333],
  ["M9", 583.575, 16.667],
  ["M9", 583.575, 25.000],
  ["M9", 583.575, 33.333],
  ["M9", 621.075, 66.667],
  ["M9", 621.075, 75.000],
  ["M9", 621.075, 83.333],
  ["M9", 633.575, 66.667],
  ["M9", 633.575, 75.000],
  ["M9", 633.575, 83.333],
  ["M9", 671.075, 16.667],
  ["M9", 671.075, 25.000],
  ["M9", 671.075, 33.333],
  ["M9", 683.575, 16.667],
  ["M9", 683.575, 25.000],
  ["M9", 683.575, 33.333],
  ["M9", 71.075, 16.667],
  ["M9", 71.075, 25.000],
  ["M9", 71.075, 33.333],
  ["M9", 721.075, 66.667],
  ["M9", 721.075, 75.000],
  ["M9", 721.075, 83.333],
  ["M9", 733.575, 66.667],
  ["M9", 733.575, 75.000],
  ["M9", 733.575, 83.333],
  ["M9", 771.075, 16.667],
  ["M9", 771.075, 25.000],
  ["M9", 771.075, 33.333],
  ["M9", 783.575, 16.667],
  ["M9", 783.575, 25.000],
  ["M9", 783.575, 33.333],
  ["M9", 821.075, 66.667],
  ["M9", 821.075, 75.000],
  ["M9", 821.075, 83.333],
  ["M9", 83.575, 16.667],
  ["M9", 83.575, 25.000],
  ["M9", 83.575, 33.333],
  ["M9", 833.575, 66.667],
  ["M9", 833.575, 75.000],
  ["M9", 833.575, 83.333],
  ["M9", 871.075, 16.667],
  ["M9", 871.075, 25.000],
  ["M9", 871.075, 33.333],
  ["M9", 883.575, 16.667],
  ["M9", 883.575, 25.000],
  ["M9", 883.575, 33.333],
  ["M9", 921.075, 66.667],
  ["M9", 921.075, 75.000],
  ["M9", 921.075, 83.333],
  ["M9", 933.575, 66.667],
  ["M9", 933.575, 75.000],
  ["M9", 933.575, 83.333],
  ["M9", 971.075, 16.667],
  ["M9", 971.075, 25.000],
  ["M9", 971.075, 33.333],
  ["M9", 983.575, 16.667],
  ["M9", 983.575, 25.000],
  ["M9", 983.575, 33.333]
]
