# Bump feed points for sign-off's drop analysis, written by flow/mvr_cluster/pdn.tcl
power.sources.VDD = [
  ["M9", 11.360, 21.180],
  ["M9", 14.360, 21.180],
  ["M9", 17.360, 21.180],
  ["M9", 20.360, 21.180],
  ["M9", 23.360, 21.180],
  ["M9", 11.360, 71.180],
  ["M9", 14.360, 71.180],
  ["M9", 17.360, 71.180],
  ["M9", 20.360, 71.180],
  ["M9", 23.360, 71.180],
  ["M9", 11.360, 121.180],
  ["M9", 14.360, 121.180],
  ["M9", 17.360, 121.180],
  ["M9", 20.360, 121.180],
  ["M9", 23.360, 121.180],
  ["M9", 11.360, 171.180],
  ["M9", 14.360, 171.180],
  ["M9", 17.360, 171.180],
  ["M9", 20.360, 171.180],
  ["M9", 23.360, 171.180],
  ["M9", 11.360, 221.180],
  ["M9", 14.360, 221.180],
  ["M9", 17.360, 221.180],
  ["M9", 20.360, 221.180],
  ["M9", 23.360, 221.180],
  ["M9", 11.360, 271.180],
  ["M9", 14.360, 271.180],
  ["M9", 17.360, 271.180],
  ["M9", 20.360, 271.180],
  ["M9", 23.360, 271.180],
  ["M9", 11.360, 321.180],
  ["M9", 14.360, 321.180],
  ["M9", 17.360, 321.180],
  ["M9", 20.360, 321.180],
  ["M9", 23.360, 321.180],
  ["M9", 111.360, 21.180],
  ["M9", 114.360, 21.180],
  ["M9", 117.360, 21.180],
  ["M9", 120.360, 21.180],
  ["M9", 123.360, 21.180],
  ["M9", 111.360, 71.180],
  ["M9", 114.360, 71.180],
  ["M9", 117.360, 71.180],
  ["M9", 120.360, 71.180],
  ["M9", 123.360, 71.180],
  ["M9", 111.360, 121.180],
  ["M9", 114.360, 121.180],
  ["M9", 117.360, 121.180],
  ["M9", 120.360, 121.180],
  ["M9", 123.360, 121.180],
  ["M9", 111.360, 171.180],
  ["M9", 114.360, 171.180],
  ["M9", 117.360, 171.180],
  ["M9", 120.360, 171.180],
  ["M9", 123.360, 171.180],
  ["M9", 111.360, 221.180],
  ["M9", 114.360, 221.180],
  ["M9", 117.360, 221.180],
  ["M9", 120.360, 221.180],
  ["M9", 123.360, 221.180],
  ["M9", 111.360, 271.180],
  ["M9", 114.360, 271.180],
  ["M9", 117.360, 271.180],
  ["M9", 120.360, 271.180],
  ["M9", 123.360, 271.180],
  ["M9", 111.360, 321.180],
  ["M9", 114.360, 321.180],
  ["M9", 117.360, 321.180],
  ["M9", 120.360, 321.180],
  ["M9", 123.360, 321.180],
  ["M9", 211.360, 21.180],
  ["M9", 214.360, 21.180],
  ["M9", 217.360, 21.180],
  ["M9", 220.360, 21.180],
  ["M9", 223.360, 21.180],
  ["M9", 211.360, 71.180],
  ["M9", 214.360, 71.180],
  ["M9", 217.360, 71.180],
  ["M9", 220.360, 71.180],
  ["M9", 223.360, 71.180],
  ["M9", 211.360, 121.180],
  ["M9", 214.360, 121.180],
  ["M9", 217.360, 121.180],
  ["M9", 220.360, 121.180],
  ["M9", 223.360, 121.180],
  ["M9", 211.360, 171.180],
  ["M9", 214.360, 171.180],
  ["M9", 217.360, 171.180],
  ["M9", 220.360, 171.180],
  ["M9", 223.360, 171.180],
  ["M9", 211.360, 221.180],
  ["M9", 214.360, 221.180],
  ["M9", 217.360, 221.180],
  ["M9", 220.360, 221.180],
  ["M9", 223.360, 221.180],
  ["M9", 211.360, 271.180],
  ["M9", 214.360, 271.180],
  ["M9", 217.360, 271.180],
  ["M9", 220.360, 271.180],
  ["M9", 223.360, 271.180],
  ["M9", 211.360, 321.180],
  ["M9", 214.360, 321.180],
  ["M9", 217.360, 321.180],
  ["M9", 220.360, 321.180],
  ["M9", 223.360, 321.180],
  ["M9", 311.360, 21.180],
  ["M9", 314.360, 21.180],
  ["M9", 317.360, 21.180],
  ["M9", 320.360, 21.180],
  ["M9", 323.360, 21.180],
  ["M9", 311.360, 71.180],
  ["M9", 314.360, 71.180],
  ["M9", 317.360, 71.180],
  ["M9", 320.360, 71.180],
  ["M9", 323.360, 71.180],
  ["M9", 311.360, 121.180],
  ["M9", 314.360, 121.180],
  ["M9", 317.360, 121.180],
  ["M9", 320.360, 121.180],
  ["M9", 323.360, 121.180],
  ["M9", 311.360, 171.180],
  ["M9", 314.360, 171.180],
  ["M9", 317.360, 171.180],
  ["M9", 320.360, 171.180],
  ["M9", 323.360, 171.180],
  ["M9", 311.360, 221.180],
  ["M9", 314.360, 221.180],
  ["M9", 317.360, 221.180],
  ["M9", 320.360, 221.180],
  ["M9", 323.360, 221.180],
  ["M9", 311.360, 271.180],
  ["M9", 314.360, 271.180],
  ["M9", 317.360, 271.180],
  ["M9", 320.360, 271.180],
  ["M9", 323.360, 271.180],
  ["M9", 311.360, 321.180],
  ["M9", 314.360, 321.180],
  ["M9", 317.360, 321.180],
  ["M9", 320.360, 321.180],
  ["M9", 323.360, 321.180],
  ["M9", 411.360, 21.180],
  ["M9", 414.360, 21.180],
  ["M9", 417.360, 21.180],
  ["M9", 420.360, 21.180],
  ["M9", 423.360, 21.180],
  ["M9", 411.360, 71.180],
  ["M9", 414.360, 71.180],
  ["M9", 417.360, 71.180],
  ["M9", 420.360, 71.180],
  ["M9", 423.360, 71.180],
  ["M9", 411.360, 121.180],
  ["M9", 414.360, 121.180],
  ["M9", 417.360, 121.180],
  ["M9", 420.360, 121.180],
  ["M9", 423.360, 121.180],
  ["M9", 411.360, 171.180],
  ["M9", 414.360, 171.180],
  ["M9", 417.360, 171.180],
  ["M9", 420.360, 171.180],
  ["M9", 423.360, 171.180],
  ["M9", 411.360, 221.180],
  ["M9", 414.360, 221.180],
  ["M9", 417.360, 221.180],
  ["M9", 420.360, 221.180],
  ["M9", 423.360, 221.180],
  ["M9", 411.360, 271.180],
  ["M9", 414.360, 271.180],
  ["M9", 417.360, 271.180],
  ["M9", 420.360, 271.180],
  ["M9", 423.360, 271.180],
  ["M9", 411.360, 321.180],
  ["M9", 414.360, 321.180],
  ["M9", 417.360, 321.180],
  ["M9", 420.360, 321.180],
  ["M9", 423.360, 321.180],
  ["M9", 511.360, 21.180],
  ["M9", 514.360, 21.180],
  ["M9", 517.360, 21.180],
  ["M9", 520.360, 21.180],
  ["M9", 523.360, 21.180],
  ["M9", 511.360, 71.180],
  ["M9", 514.360, 71.180],
  ["M9", 517.360, 71.180],
  ["M9", 520.360, 71.180],
  ["M9", 523.360, 71.180],
  ["M9", 511.360, 121.180],
  ["M9", 514.360, 121.180],
  ["M9", 517.360, 121.180],
  ["M9", 520.360, 121.180],
  ["M9", 523.360, 121.180],
  ["M9", 511.360, 171.180],
  ["M9", 514.360, 171.180],
  ["M9", 517.360, 171.180],
  ["M9", 520.360, 171.180],
  ["M9", 523.360, 171.180],
  ["M9", 511.360, 221.180],
  ["M9", 514.360, 221.180],
  ["M9", 517.360, 221.180],
  ["M9", 520.360, 221.180],
  ["M9", 523.360, 221.180],
  ["M9", 511.360, 271.180],
  ["M9", 514.360, 271.180],
  ["M9", 517.360, 271.180],
  ["M9", 520.360, 271.180],
  ["M9", 523.360, 271.180],
  ["M9", 511.360, 321.180],
  ["M9", 514.360, 321.180],
  ["M9", 517.360, 321.180],
  ["M9", 520.360, 321.180],
  ["M9", 523.360, 321.180],
  ["M9", 611.360, 21.180],
  ["M9", 614.360, 21.180],
  ["M9", 617.360, 21.180],
  ["M9", 620.360, 21.180],
  ["M9", 623.360, 21.180],
  ["M9", 611.360, 71.180],
  ["M9", 614.360, 71.180],
  ["M9", 617.360, 71.180],
  ["M9", 620.360, 71.180],
  ["M9", 623.360, 71.180],
  ["M9", 611.360, 121.180],
  ["M9", 614.360, 121.180],
  ["M9", 617.360, 121.180],
  ["M9", 620.360, 121.180],
  ["M9", 623.360, 121.180],
  ["M9", 611.360, 171.180],
  ["M9", 614.360, 171.180],
  ["M9", 617.360, 171.180],
  ["M9", 620.360, 171.180],
  ["M9", 623.360, 171.180],
  ["M9", 611.360, 221.180],
  ["M9", 614.360, 221.180],
  ["M9", 617.360, 221.180],
  ["M9", 620.360, 221.180],
  ["M9", 623.360, 221.180],
  ["M9", 611.360, 271.180],
  ["M9", 614.360, 271.180],
  ["M9", 617.360, 271.180],
  ["M9", 620.360, 271.180],
  ["M9", 623.360, 271.180],
  ["M9", 611.360, 321.180],
  ["M9", 614.360, 321.180],
  ["M9", 617.360, 321.180],
  ["M9", 620.360, 321.180],
  ["M9", 623.360, 321.180],
]
power.sources.VSS = [
  ["M9", 61.360, 21.180],
  ["M9", 64.360, 21.180],
  ["M9", 67.360, 21.180],
  ["M9", 70.360, 21.180],
  ["M9", 73.360, 21.180],
  ["M9", 61.360, 71.180],
  ["M9", 64.360, 71.180],
  ["M9", 67.360, 71.180],
  ["M9", 70.360, 71.180],
  ["M9", 73.360, 71.180],
  ["M9", 61.360, 121.180],
  ["M9", 64.360, 121.180],
  ["M9", 67.360, 121.180],
  ["M9", 70.360, 121.180],
  ["M9", 73.360, 121.180],
  ["M9", 61.360, 171.180],
  ["M9", 64.360, 171.180],
  ["M9", 67.360, 171.180],
  ["M9", 70.360, 171.180],
  ["M9", 73.360, 171.180],
  ["M9", 61.360, 221.180],
  ["M9", 64.360, 221.180],
  ["M9", 67.360, 221.180],
  ["M9", 70.360, 221.180],
  ["M9", 73.360, 221.180],
  ["M9", 61.360, 271.180],
  ["M9", 64.360, 271.180],
  ["M9", 67.360, 271.180],
  ["M9", 70.360, 271.180],
  ["M9", 73.360, 271.180],
  ["M9", 61.360, 321.180],
  ["M9", 64.360, 321.180],
  ["M9", 67.360, 321.180],
  ["M9", 70.360, 321.180],
  ["M9", 73.360, 321.180],
  ["M9", 161.360, 21.180],
  ["M9", 164.360, 21.180],
  ["M9", 167.360, 21.180],
  ["M9", 170.360, 21.180],
  ["M9", 173.360, 21.180],
  ["M9", 161.360, 71.180],
  ["M9", 164.360, 71.180],
  ["M9", 167.360, 71.180],
  ["M9", 170.360, 71.180],
  ["M9", 173.360, 71.180],
  ["M9", 161.360, 121.180],
  ["M9", 164.360, 121.180],
  ["M9", 167.360, 121.180],
  ["M9", 170.360, 121.180],
  ["M9", 173.360, 121.180],
  ["M9", 161.360, 171.180],
  ["M9", 164.360, 171.180],
  ["M9", 167.360, 171.180],
  ["M9", 170.360, 171.180],
  ["M9", 173.360, 171.180],
  ["M9", 161.360, 221.180],
  ["M9", 164.360, 221.180],
  ["M9", 167.360, 221.180],
  ["M9", 170.360, 221.180],
  ["M9", 173.360, 221.180],
  ["M9", 161.360, 271.180],
  ["M9", 164.360, 271.180],
  ["M9", 167.360, 271.180],
  ["M9", 170.360, 271.180],
  ["M9", 173.360, 271.180],
  ["M9", 161.360, 321.180],
  ["M9", 164.360, 321.180],
  ["M9", 167.360, 321.180],
  ["M9", 170.360, 321.180],
  ["M9", 173.360, 321.180],
  ["M9", 261.360, 21.180],
  ["M9", 264.360, 21.180],
  ["M9", 267.360, 21.180],
  ["M9", 270.360, 21.180],
  ["M9", 273.360, 21.180],
  ["M9", 261.360, 71.180],
  ["M9", 264.360, 71.180],
  ["M9", 267.360, 71.180],
  ["M9", 270.360, 71.180],
  ["M9", 273.360, 71.180],
  ["M9", 261.360, 121.180],
  ["M9", 264.360, 121.180],
  ["M9", 267.360, 121.180],
  ["M9", 270.360, 121.180],
  ["M9", 273.360, 121.180],
  ["M9", 261.360, 171.180],
  ["M9", 264.360, 171.180],
  ["M9", 267.360, 171.180],
  ["M9", 270.360, 171.180],
  ["M9", 273.360, 171.180],
  ["M9", 261.360, 221.180],
  ["M9", 264.360, 221.180],
  ["M9", 267.360, 221.180],
  ["M9", 270.360, 221.180],
  ["M9", 273.360, 221.180],
  ["M9", 261.360, 271.180],
  ["M9", 264.360, 271.180],
  ["M9", 267.360, 271.180],
  ["M9", 270.360, 271.180],
  ["M9", 273.360, 271.180],
  ["M9", 261.360, 321.180],
  ["M9", 264.360, 321.180],
  ["M9", 267.360, 321.180],
  ["M9", 270.360, 321.180],
  ["M9", 273.360, 321.180],
  ["M9", 361.360, 21.180],
  ["M9", 364.360, 21.180],
  ["M9", 367.360, 21.180],
  ["M9", 370.360, 21.180],
  ["M9", 373.360, 21.180],
  ["M9", 361.360, 71.180],
  ["M9", 364.360, 71.180],
  ["M9", 367.360, 71.180],
  ["M9", 370.360, 71.180],
  ["M9", 373.360, 71.180],
  ["M9", 361.360, 121.180],
  ["M9", 364.360, 121.180],
  ["M9", 367.360, 121.180],
  ["M9", 370.360, 121.180],
  ["M9", 373.360, 121.180],
  ["M9", 361.360, 171.180],
  ["M9", 364.360, 171.180],
  ["M9", 367.360, 171.180],
  ["M9", 370.360, 171.180],
  ["M9", 373.360, 171.180],
  ["M9", 361.360, 221.180],
  ["M9", 364.360, 221.180],
  ["M9", 367.360, 221.180],
  ["M9", 370.360, 221.180],
  ["M9", 373.360, 221.180],
  ["M9", 361.360, 271.180],
  ["M9", 364.360, 271.180],
  ["M9", 367.360, 271.180],
  ["M9", 370.360, 271.180],
  ["M9", 373.360, 271.180],
  ["M9", 361.360, 321.180],
  ["M9", 364.360, 321.180],
  ["M9", 367.360, 321.180],
  ["M9", 370.360, 321.180],
  ["M9", 373.360, 321.180],
  ["M9", 461.360, 21.180],
  ["M9", 464.360, 21.180],
  ["M9", 467.360, 21.180],
  ["M9", 470.360, 21.180],
  ["M9", 473.360, 21.180],
  ["M9", 461.360, 71.180],
  ["M9", 464.360, 71.180],
  ["M9", 467.360, 71.180],
  ["M9", 470.360, 71.180],
  ["M9", 473.360, 71.180],
  ["M9", 461.360, 121.180],
  ["M9", 464.360, 121.180],
  ["M9", 467.360, 121.180],
  ["M9", 470.360, 121.180],
  ["M9", 473.360, 121.180],
  ["M9", 461.360, 171.180],
  ["M9", 464.360, 171.180],
  ["M9", 467.360, 171.180],
  ["M9", 470.360, 171.180],
  ["M9", 473.360, 171.180],
  ["M9", 461.360, 221.180],
  ["M9", 464.360, 221.180],
  ["M9", 467.360, 221.180],
  ["M9", 470.360, 221.180],
  ["M9", 473.360, 221.180],
  ["M9", 461.360, 271.180],
  ["M9", 464.360, 271.180],
  ["M9", 467.360, 271.180],
  ["M9", 470.360, 271.180],
  ["M9", 473.360, 271.180],
  ["M9", 461.360, 321.180],
  ["M9", 464.360, 321.180],
  ["M9", 467.360, 321.180],
  ["M9", 470.360, 321.180],
  ["M9", 473.360, 321.180],
  ["M9", 561.360, 21.180],
  ["M9", 564.360, 21.180],
  ["M9", 567.360, 21.180],
  ["M9", 570.360, 21.180],
  ["M9", 573.360, 21.180],
  ["M9", 561.360, 71.180],
  ["M9", 564.360, 71.180],
  ["M9", 567.360, 71.180],
  ["M9", 570.360, 71.180],
  ["M9", 573.360, 71.180],
  ["M9", 561.360, 121.180],
  ["M9", 564.360, 121.180],
  ["M9", 567.360, 121.180],
  ["M9", 570.360, 121.180],
  ["M9", 573.360, 121.180],
  ["M9", 561.360, 171.180],
  ["M9", 564.360, 171.180],
  ["M9", 567.360, 171.180],
  ["M9", 570.360, 171.180],
  ["M9", 573.360, 171.180],
  ["M9", 561.360, 221.180],
  ["M9", 564.360, 221.180],
  ["M9", 567.360, 221.180],
  ["M9", 570.360, 221.180],
  ["M9", 573.360, 221.180],
  ["M9", 561.360, 271.180],
  ["M9", 564.360, 271.180],
  ["M9", 567.360, 271.180],
  ["M9", 570.360, 271.180],
  ["M9", 573.360, 271.180],
  ["M9", 561.360, 321.180],
  ["M9", 564.360, 321.180],
  ["M9", 567.360, 321.180],
  ["M9", 570.360, 321.180],
  ["M9", 573.360, 321.180],
  ["M9", 661.360, 21.180],
  ["M9", 664.360, 21.180],
  ["M9", 667.360, 21.180],
  ["M9", 670.360, 21.180],
  ["M9", 673.360, 21.180],
  ["M9", 661.360, 71.180],
  ["M9", 664.360, 71.180],
  ["M9", 667.360, 71.180],
  ["M9", 670.360, 71.180],
  ["M9", 673.360, 71.180],
  ["M9", 661.360, 121.180],
  ["M9", 664.360, 121.180],
  ["M9", 667.360, 121.180],
  ["M9", 670.360, 121.180],
  ["M9", 673.360, 121.180],
  ["M9", 661.360, 171.180],
  ["M9", 664.360, 171.180],
  ["M9", 667.360, 171.180],
  ["M9", 670.360, 171.180],
  ["M9", 673.360, 171.180],
  ["M9", 661.360, 221.180],
  ["M9", 664.360, 221.180],
  ["M9", 667.360, 221.180],
  ["M9", 670.360, 221.180],
  ["M9", 673.360, 221.180],
  ["M9", 661.360, 271.180],
  ["M9", 664.360, 271.180],
  ["M9", 667.360, 271.180],
  ["M9", 670.360, 271.180],
  ["M9", 673.360, 271.180],
  ["M9", 661.360, 321.180],
  ["M9", 664.360, 321.180],
  ["M9", 667.360, 321.180],
  ["M9", 670.360, 321.180],
  ["M9", 673.360, 321.180],
]
