# Bump feed points for sign-off's drop analysis, written by flow/mvr_cluster/pdn.tcl
power.sources.VDD = [
  ["M9", 21.620, 26.310],
  ["M9", 24.620, 26.310],
  ["M9", 27.620, 26.310],
  ["M9", 30.620, 26.310],
  ["M9", 33.620, 26.310],
  ["M9", 21.620, 76.310],
  ["M9", 24.620, 76.310],
  ["M9", 27.620, 76.310],
  ["M9", 30.620, 76.310],
  ["M9", 33.620, 76.310],
  ["M9", 21.620, 126.310],
  ["M9", 24.620, 126.310],
  ["M9", 27.620, 126.310],
  ["M9", 30.620, 126.310],
  ["M9", 33.620, 126.310],
  ["M9", 21.620, 176.310],
  ["M9", 24.620, 176.310],
  ["M9", 27.620, 176.310],
  ["M9", 30.620, 176.310],
  ["M9", 33.620, 176.310],
  ["M9", 21.620, 226.310],
  ["M9", 24.620, 226.310],
  ["M9", 27.620, 226.310],
  ["M9", 30.620, 226.310],
  ["M9", 33.620, 226.310],
  ["M9", 21.620, 276.310],
  ["M9", 24.620, 276.310],
  ["M9", 27.620, 276.310],
  ["M9", 30.620, 276.310],
  ["M9", 33.620, 276.310],
  ["M9", 21.620, 326.310],
  ["M9", 24.620, 326.310],
  ["M9", 27.620, 326.310],
  ["M9", 30.620, 326.310],
  ["M9", 33.620, 326.310],
  ["M9", 121.620, 26.310],
  ["M9", 124.620, 26.310],
  ["M9", 127.620, 26.310],
  ["M9", 130.620, 26.310],
  ["M9", 133.620, 26.310],
  ["M9", 121.620, 76.310],
  ["M9", 124.620, 76.310],
  ["M9", 127.620, 76.310],
  ["M9", 130.620, 76.310],
  ["M9", 133.620, 76.310],
  ["M9", 121.620, 126.310],
  ["M9", 124.620, 126.310],
  ["M9", 127.620, 126.310],
  ["M9", 130.620, 126.310],
  ["M9", 133.620, 126.310],
  ["M9", 121.620, 176.310],
  ["M9", 124.620, 176.310],
  ["M9", 127.620, 176.310],
  ["M9", 130.620, 176.310],
  ["M9", 133.620, 176.310],
  ["M9", 121.620, 226.310],
  ["M9", 124.620, 226.310],
  ["M9", 127.620, 226.310],
  ["M9", 130.620, 226.310],
  ["M9", 133.620, 226.310],
  ["M9", 121.620, 276.310],
  ["M9", 124.620, 276.310],
  ["M9", 127.620, 276.310],
  ["M9", 130.620, 276.310],
  ["M9", 133.620, 276.310],
  ["M9", 121.620, 326.310],
  ["M9", 124.620, 326.310],
  ["M9", 127.620, 326.310],
  ["M9", 130.620, 326.310],
  ["M9", 133.620, 326.310],
  ["M9", 221.620, 26.310],
  ["M9", 224.620, 26.310],
  ["M9", 227.620, 26.310],
  ["M9", 230.620, 26.310],
  ["M9", 233.620, 26.310],
  ["M9", 221.620, 76.310],
  ["M9", 224.620, 76.310],
  ["M9", 227.620, 76.310],
  ["M9", 230.620, 76.310],
  ["M9", 233.620, 76.310],
  ["M9", 221.620, 126.310],
  ["M9", 224.620, 126.310],
  ["M9", 227.620, 126.310],
  ["M9", 230.620, 126.310],
  ["M9", 233.620, 126.310],
  ["M9", 221.620, 176.310],
  ["M9", 224.620, 176.310],
  ["M9", 227.620, 176.310],
  ["M9", 230.620, 176.310],
  ["M9", 233.620, 176.310],
  ["M9", 221.620, 226.310],
  ["M9", 224.620, 226.310],
  ["M9", 227.620, 226.310],
  ["M9", 230.620, 226.310],
  ["M9", 233.620, 226.310],
  ["M9", 221.620, 276.310],
  ["M9", 224.620, 276.310],
  ["M9", 227.620, 276.310],
  ["M9", 230.620, 276.310],
  ["M9", 233.620, 276.310],
  ["M9", 221.620, 326.310],
  ["M9", 224.620, 326.310],
  ["M9", 227.620, 326.310],
  ["M9", 230.620, 326.310],
  ["M9", 233.620, 326.310],
  ["M9", 321.620, 26.310],
  ["M9", 324.620, 26.310],
  ["M9", 327.620, 26.310],
  ["M9", 330.620, 26.310],
  ["M9", 333.620, 26.310],
  ["M9", 321.620, 76.310],
  ["M9", 324.620, 76.310],
  ["M9", 327.620, 76.310],
  ["M9", 330.620, 76.310],
  ["M9", 333.620, 76.310],
  ["M9", 321.620, 126.310],
  ["M9", 324.620, 126.310],
  ["M9", 327.620, 126.310],
  ["M9", 330.620, 126.310],
  ["M9", 333.620, 126.310],
  ["M9", 321.620, 176.310],
  ["M9", 324.620, 176.310],
  ["M9", 327.620, 176.310],
  ["M9", 330.620, 176.310],
  ["M9", 333.620, 176.310],
  ["M9", 321.620, 226.310],
  ["M9", 324.620, 226.310],
  ["M9", 327.620, 226.310],
  ["M9", 330.620, 226.310],
  ["M9", 333.620, 226.310],
  ["M9", 321.620, 276.310],
  ["M9", 324.620, 276.310],
  ["M9", 327.620, 276.310],
  ["M9", 330.620, 276.310],
  ["M9", 333.620, 276.310],
  ["M9", 321.620, 326.310],
  ["M9", 324.620, 326.310],
  ["M9", 327.620, 326.310],
  ["M9", 330.620, 326.310],
  ["M9", 333.620, 326.310],
  ["M9", 421.620, 26.310],
  ["M9", 424.620, 26.310],
  ["M9", 427.620, 26.310],
  ["M9", 430.620, 26.310],
  ["M9", 433.620, 26.310],
  ["M9", 421.620, 76.310],
  ["M9", 424.620, 76.310],
  ["M9", 427.620, 76.310],
  ["M9", 430.620, 76.310],
  ["M9", 433.620, 76.310],
  ["M9", 421.620, 126.310],
  ["M9", 424.620, 126.310],
  ["M9", 427.620, 126.310],
  ["M9", 430.620, 126.310],
  ["M9", 433.620, 126.310],
  ["M9", 421.620, 176.310],
  ["M9", 424.620, 176.310],
  ["M9", 427.620, 176.310],
  ["M9", 430.620, 176.310],
  ["M9", 433.620, 176.310],
  ["M9", 421.620, 226.310],
  ["M9", 424.620, 226.310],
  ["M9", 427.620, 226.310],
  ["M9", 430.620, 226.310],
  ["M9", 433.620, 226.310],
  ["M9", 421.620, 276.310],
  ["M9", 424.620, 276.310],
  ["M9", 427.620, 276.310],
  ["M9", 430.620, 276.310],
  ["M9", 433.620, 276.310],
  ["M9", 421.620, 326.310],
  ["M9", 424.620, 326.310],
  ["M9", 427.620, 326.310],
  ["M9", 430.620, 326.310],
  ["M9", 433.620, 326.310],
  ["M9", 521.620, 26.310],
  ["M9", 524.620, 26.310],
  ["M9", 527.620, 26.310],
  ["M9", 530.620, 26.310],
  ["M9", 533.620, 26.310],
  ["M9", 521.620, 76.310],
  ["M9", 524.620, 76.310],
  ["M9", 527.620, 76.310],
  ["M9", 530.620, 76.310],
  ["M9", 533.620, 76.310],
  ["M9", 521.620, 126.310],
  ["M9", 524.620, 126.310],
  ["M9", 527.620, 126.310],
  ["M9", 530.620, 126.310],
  ["M9", 533.620, 126.310],
  ["M9", 521.620, 176.310],
  ["M9", 524.620, 176.310],
  ["M9", 527.620, 176.310],
  ["M9", 530.620, 176.310],
  ["M9", 533.620, 176.310],
  ["M9", 521.620, 226.310],
  ["M9", 524.620, 226.310],
  ["M9", 527.620, 226.310],
  ["M9", 530.620, 226.310],
  ["M9", 533.620, 226.310],
  ["M9", 521.620, 276.310],
  ["M9", 524.620, 276.310],
  ["M9", 527.620, 276.310],
  ["M9", 530.620, 276.310],
  ["M9", 533.620, 276.310],
  ["M9", 521.620, 326.310],
  ["M9", 524.620, 326.310],
  ["M9", 527.620, 326.310],
  ["M9", 530.620, 326.310],
  ["M9", 533.620, 326.310],
  ["M9", 621.620, 26.310],
  ["M9", 624.620, 26.310],
  ["M9", 627.620, 26.310],
  ["M9", 630.620, 26.310],
  ["M9", 633.620, 26.310],
  ["M9", 621.620, 76.310],
  ["M9", 624.620, 76.310],
  ["M9", 627.620, 76.310],
  ["M9", 630.620, 76.310],
  ["M9", 633.620, 76.310],
  ["M9", 621.620, 126.310],
  ["M9", 624.620, 126.310],
  ["M9", 627.620, 126.310],
  ["M9", 630.620, 126.310],
  ["M9", 633.620, 126.310],
  ["M9", 621.620, 176.310],
  ["M9", 624.620, 176.310],
  ["M9", 627.620, 176.310],
  ["M9", 630.620, 176.310],
  ["M9", 633.620, 176.310],
  ["M9", 621.620, 226.310],
  ["M9", 624.620, 226.310],
  ["M9", 627.620, 226.310],
  ["M9", 630.620, 226.310],
  ["M9", 633.620, 226.310],
  ["M9", 621.620, 276.310],
  ["M9", 624.620, 276.310],
  ["M9", 627.620, 276.310],
  ["M9", 630.620, 276.310],
  ["M9", 633.620, 276.310],
  ["M9", 621.620, 326.310],
  ["M9", 624.620, 326.310],
  ["M9", 627.620, 326.310],
  ["M9", 630.620, 326.310],
  ["M9", 633.620, 326.310],
]
power.sources.VSS = [
  ["M9", 71.620, 26.310],
  ["M9", 74.620, 26.310],
  ["M9", 77.620, 26.310],
  ["M9", 80.620, 26.310],
  ["M9", 83.620, 26.310],
  ["M9", 71.620, 76.310],
  ["M9", 74.620, 76.310],
  ["M9", 77.620, 76.310],
  ["M9", 80.620, 76.310],
  ["M9", 83.620, 76.310],
  ["M9", 71.620, 126.310],
  ["M9", 74.620, 126.310],
  ["M9", 77.620, 126.310],
  ["M9", 80.620, 126.310],
  ["M9", 83.620, 126.310],
  ["M9", 71.620, 176.310],
  ["M9", 74.620, 176.310],
  ["M9", 77.620, 176.310],
  ["M9", 80.620, 176.310],
  ["M9", 83.620, 176.310],
  ["M9", 71.620, 226.310],
  ["M9", 74.620, 226.310],
  ["M9", 77.620, 226.310],
  ["M9", 80.620, 226.310],
  ["M9", 83.620, 226.310],
  ["M9", 71.620, 276.310],
  ["M9", 74.620, 276.310],
  ["M9", 77.620, 276.310],
  ["M9", 80.620, 276.310],
  ["M9", 83.620, 276.310],
  ["M9", 71.620, 326.310],
  ["M9", 74.620, 326.310],
  ["M9", 77.620, 326.310],
  ["M9", 80.620, 326.310],
  ["M9", 83.620, 326.310],
  ["M9", 171.620, 26.310],
  ["M9", 174.620, 26.310],
  ["M9", 177.620, 26.310],
  ["M9", 180.620, 26.310],
  ["M9", 183.620, 26.310],
  ["M9", 171.620, 76.310],
  ["M9", 174.620, 76.310],
  ["M9", 177.620, 76.310],
  ["M9", 180.620, 76.310],
  ["M9", 183.620, 76.310],
  ["M9", 171.620, 126.310],
  ["M9", 174.620, 126.310],
  ["M9", 177.620, 126.310],
  ["M9", 180.620, 126.310],
  ["M9", 183.620, 126.310],
  ["M9", 171.620, 176.310],
  ["M9", 174.620, 176.310],
  ["M9", 177.620, 176.310],
  ["M9", 180.620, 176.310],
  ["M9", 183.620, 176.310],
  ["M9", 171.620, 226.310],
  ["M9", 174.620, 226.310],
  ["M9", 177.620, 226.310],
  ["M9", 180.620, 226.310],
  ["M9", 183.620, 226.310],
  ["M9", 171.620, 276.310],
  ["M9", 174.620, 276.310],
  ["M9", 177.620, 276.310],
  ["M9", 180.620, 276.310],
  ["M9", 183.620, 276.310],
  ["M9", 171.620, 326.310],
  ["M9", 174.620, 326.310],
  ["M9", 177.620, 326.310],
  ["M9", 180.620, 326.310],
  ["M9", 183.620, 326.310],
  ["M9", 271.620, 26.310],
  ["M9", 274.620, 26.310],
  ["M9", 277.620, 26.310],
  ["M9", 280.620, 26.310],
  ["M9", 283.620, 26.310],
  ["M9", 271.620, 76.310],
  ["M9", 274.620, 76.310],
  ["M9", 277.620, 76.310],
  ["M9", 280.620, 76.310],
  ["M9", 283.620, 76.310],
  ["M9", 271.620, 126.310],
  ["M9", 274.620, 126.310],
  ["M9", 277.620, 126.310],
  ["M9", 280.620, 126.310],
  ["M9", 283.620, 126.310],
  ["M9", 271.620, 176.310],
  ["M9", 274.620, 176.310],
  ["M9", 277.620, 176.310],
  ["M9", 280.620, 176.310],
  ["M9", 283.620, 176.310],
  ["M9", 271.620, 226.310],
  ["M9", 274.620, 226.310],
  ["M9", 277.620, 226.310],
  ["M9", 280.620, 226.310],
  ["M9", 283.620, 226.310],
  ["M9", 271.620, 276.310],
  ["M9", 274.620, 276.310],
  ["M9", 277.620, 276.310],
  ["M9", 280.620, 276.310],
  ["M9", 283.620, 276.310],
  ["M9", 271.620, 326.310],
  ["M9", 274.620, 326.310],
  ["M9", 277.620, 326.310],
  ["M9", 280.620, 326.310],
  ["M9", 283.620, 326.310],
  ["M9", 371.620, 26.310],
  ["M9", 374.620, 26.310],
  ["M9", 377.620, 26.310],
  ["M9", 380.620, 26.310],
  ["M9", 383.620, 26.310],
  ["M9", 371.620, 76.310],
  ["M9", 374.620, 76.310],
  ["M9", 377.620, 76.310],
  ["M9", 380.620, 76.310],
  ["M9", 383.620, 76.310],
  ["M9", 371.620, 126.310],
  ["M9", 374.620, 126.310],
  ["M9", 377.620, 126.310],
  ["M9", 380.620, 126.310],
  ["M9", 383.620, 126.310],
  ["M9", 371.620, 176.310],
  ["M9", 374.620, 176.310],
  ["M9", 377.620, 176.310],
  ["M9", 380.620, 176.310],
  ["M9", 383.620, 176.310],
  ["M9", 371.620, 226.310],
  ["M9", 374.620, 226.310],
  ["M9", 377.620, 226.310],
  ["M9", 380.620, 226.310],
  ["M9", 383.620, 226.310],
  ["M9", 371.620, 276.310],
  ["M9", 374.620, 276.310],
  ["M9", 377.620, 276.310],
  ["M9", 380.620, 276.310],
  ["M9", 383.620, 276.310],
  ["M9", 371.620, 326.310],
  ["M9", 374.620, 326.310],
  ["M9", 377.620, 326.310],
  ["M9", 380.620, 326.310],
  ["M9", 383.620, 326.310],
  ["M9", 471.620, 26.310],
  ["M9", 474.620, 26.310],
  ["M9", 477.620, 26.310],
  ["M9", 480.620, 26.310],
  ["M9", 483.620, 26.310],
  ["M9", 471.620, 76.310],
  ["M9", 474.620, 76.310],
  ["M9", 477.620, 76.310],
  ["M9", 480.620, 76.310],
  ["M9", 483.620, 76.310],
  ["M9", 471.620, 126.310],
  ["M9", 474.620, 126.310],
  ["M9", 477.620, 126.310],
  ["M9", 480.620, 126.310],
  ["M9", 483.620, 126.310],
  ["M9", 471.620, 176.310],
  ["M9", 474.620, 176.310],
  ["M9", 477.620, 176.310],
  ["M9", 480.620, 176.310],
  ["M9", 483.620, 176.310],
  ["M9", 471.620, 226.310],
  ["M9", 474.620, 226.310],
  ["M9", 477.620, 226.310],
  ["M9", 480.620, 226.310],
  ["M9", 483.620, 226.310],
  ["M9", 471.620, 276.310],
  ["M9", 474.620, 276.310],
  ["M9", 477.620, 276.310],
  ["M9", 480.620, 276.310],
  ["M9", 483.620, 276.310],
  ["M9", 471.620, 326.310],
  ["M9", 474.620, 326.310],
  ["M9", 477.620, 326.310],
  ["M9", 480.620, 326.310],
  ["M9", 483.620, 326.310],
  ["M9", 571.620, 26.310],
  ["M9", 574.620, 26.310],
  ["M9", 577.620, 26.310],
  ["M9", 580.620, 26.310],
  ["M9", 583.620, 26.310],
  ["M9", 571.620, 76.310],
  ["M9", 574.620, 76.310],
  ["M9", 577.620, 76.310],
  ["M9", 580.620, 76.310],
  ["M9", 583.620, 76.310],
  ["M9", 571.620, 126.310],
  ["M9", 574.620, 126.310],
  ["M9", 577.620, 126.310],
  ["M9", 580.620, 126.310],
  ["M9", 583.620, 126.310],
  ["M9", 571.620, 176.310],
  ["M9", 574.620, 176.310],
  ["M9", 577.620, 176.310],
  ["M9", 580.620, 176.310],
  ["M9", 583.620, 176.310],
  ["M9", 571.620, 226.310],
  ["M9", 574.620, 226.310],
  ["M9", 577.620, 226.310],
  ["M9", 580.620, 226.310],
  ["M9", 583.620, 226.310],
  ["M9", 571.620, 276.310],
  ["M9", 574.620, 276.310],
  ["M9", 577.620, 276.310],
  ["M9", 580.620, 276.310],
  ["M9", 583.620, 276.310],
  ["M9", 571.620, 326.310],
  ["M9", 574.620, 326.310],
  ["M9", 577.620, 326.310],
  ["M9", 580.620, 326.310],
  ["M9", 583.620, 326.310],
  ["M9", 671.620, 26.310],
  ["M9", 674.620, 26.310],
  ["M9", 677.620, 26.310],
  ["M9", 680.620, 26.310],
  ["M9", 683.620, 26.310],
  ["M9", 671.620, 76.310],
  ["M9", 674.620, 76.310],
  ["M9", 677.620, 76.310],
  ["M9", 680.620, 76.310],
  ["M9", 683.620, 76.310],
  ["M9", 671.620, 126.310],
  ["M9", 674.620, 126.310],
  ["M9", 677.620, 126.310],
  ["M9", 680.620, 126.310],
  ["M9", 683.620, 126.310],
  ["M9", 671.620, 176.310],
  ["M9", 674.620, 176.310],
  ["M9", 677.620, 176.310],
  ["M9", 680.620, 176.310],
  ["M9", 683.620, 176.310],
  ["M9", 671.620, 226.310],
  ["M9", 674.620, 226.310],
  ["M9", 677.620, 226.310],
  ["M9", 680.620, 226.310],
  ["M9", 683.620, 226.310],
  ["M9", 671.620, 276.310],
  ["M9", 674.620, 276.310],
  ["M9", 677.620, 276.310],
  ["M9", 680.620, 276.310],
  ["M9", 683.620, 276.310],
  ["M9", 671.620, 326.310],
  ["M9", 674.620, 326.310],
  ["M9", 677.620, 326.310],
  ["M9", 680.620, 326.310],
  ["M9", 683.620, 326.310],
]
