# Bump feed points of the top's grid, written by flow/top/pdn.tcl
[power]
sources.VDD = [["M9", 6.50, 6.50], ["M9", 6.50, 10.50], ["M9", 6.50, 14.50], ["M9", 6.50, 18.50], ["M9", 10.50, 6.50], ["M9", 10.50, 10.50], ["M9", 10.50, 14.50], ["M9", 10.50, 18.50], ["M9", 14.50, 6.50], ["M9", 14.50, 10.50], ["M9", 14.50, 14.50], ["M9", 14.50, 18.50], ["M9", 18.50, 6.50], ["M9", 18.50, 10.50], ["M9", 18.50, 14.50], ["M9", 18.50, 18.50], ["M9", 56.50, 6.50], ["M9", 56.50, 10.50], ["M9", 56.50, 14.50], ["M9", 56.50, 18.50], ["M9", 60.50, 6.50], ["M9", 60.50, 10.50], ["M9", 60.50, 14.50], ["M9", 60.50, 18.50], ["M9", 64.50, 6.50], ["M9", 64.50, 10.50], ["M9", 64.50, 14.50], ["M9", 64.50, 18.50], ["M9", 68.50, 6.50], ["M9", 68.50, 10.50], ["M9", 68.50, 14.50], ["M9", 68.50, 18.50], ["M9", 106.50, 6.50], ["M9", 106.50, 10.50], ["M9", 106.50, 14.50], ["M9", 106.50, 18.50], ["M9", 110.50, 6.50], ["M9", 110.50, 10.50], ["M9", 110.50, 14.50], ["M9", 110.50, 18.50], ["M9", 114.50, 6.50], ["M9", 114.50, 10.50], ["M9", 114.50, 14.50], ["M9", 114.50, 18.50], ["M9", 118.50, 6.50], ["M9", 118.50, 10.50], ["M9", 118.50, 14.50], ["M9", 118.50, 18.50], ["M9", 156.50, 6.50], ["M9", 156.50, 10.50], ["M9", 156.50, 14.50], ["M9", 156.50, 18.50], ["M9", 160.50, 6.50], ["M9", 160.50, 10.50], ["M9", 160.50, 14.50], ["M9", 160.50, 18.50], ["M9", 164.50, 6.50], ["M9", 164.50, 10.50], ["M9", 164.50, 14.50], ["M9", 164.50, 18.50], ["M9", 168.50, 6.50], ["M9", 168.50, 10.50], ["M9", 168.50, 14.50], ["M9", 168.50, 18.50], ["M9", 206.50, 6.50], ["M9", 206.50, 10.50], ["M9", 206.50, 14.50], ["M9", 206.50, 18.50], ["M9", 210.50, 6.50], ["M9", 210.50, 10.50], ["M9", 210.50, 14.50], ["M9", 210.50, 18.50], ["M9", 214.50, 6.50], ["M9", 214.50, 10.50], ["M9", 214.50, 14.50], ["M9", 214.50, 18.50], ["M9", 218.50, 6.50], ["M9", 218.50, 10.50], ["M9", 218.50, 14.50], ["M9", 218.50, 18.50], ["M9", 256.50, 6.50], ["M9", 256.50, 10.50], ["M9", 256.50, 14.50], ["M9", 256.50, 18.50], ["M9", 260.50, 6.50], ["M9", 260.50, 10.50], ["M9", 260.50, 14.50], ["M9", 260.50, 18.50], ["M9", 264.50, 6.50], ["M9", 264.50, 10.50], ["M9", 264.50, 14.50], ["M9", 264.50, 18.50], ["M9", 268.50, 6.50], ["M9", 268.50, 10.50], ["M9", 268.50, 14.50], ["M9", 268.50, 18.50], ["M9", 306.50, 6.50], ["M9", 306.50, 10.50], ["M9", 306.50, 14.50], ["M9", 306.50, 18.50], ["M9", 310.50, 6.50], ["M9", 310.50, 10.50], ["M9", 310.50, 14.50], ["M9", 310.50, 18.50], ["M9", 314.50, 6.50], ["M9", 314.50, 10.50], ["M9", 314.50, 14.50], ["M9", 314.50, 18.50], ["M9", 318.50, 6.50], ["M9", 318.50, 10.50], ["M9", 318.50, 14.50], ["M9", 318.50, 18.50], ["M9", 356.50, 6.50], ["M9", 356.50, 10.50], ["M9", 356.50, 14.50], ["M9", 356.50, 18.50], ["M9", 360.50, 6.50], ["M9", 360.50, 10.50], ["M9", 360.50, 14.50], ["M9", 360.50, 18.50], ["M9", 364.50, 6.50], ["M9", 364.50, 10.50], ["M9", 364.50, 14.50], ["M9", 364.50, 18.50], ["M9", 368.50, 6.50], ["M9", 368.50, 10.50], ["M9", 368.50, 14.50], ["M9", 368.50, 18.50], ["M9", 406.50, 6.50], ["M9", 406.50, 10.50], ["M9", 406.50, 14.50], ["M9", 406.50, 18.50], ["M9", 410.50, 6.50], ["M9", 410.50, 10.50], ["M9", 410.50, 14.50], ["M9", 410.50, 18.50], ["M9", 414.50, 6.50], ["M9", 414.50, 10.50], ["M9", 414.50, 14.50], ["M9", 414.50, 18.50], ["M9", 418.50, 6.50], ["M9", 418.50, 10.50], ["M9", 418.50, 14.50], ["M9", 418.50, 18.50], ["M9", 456.50, 6.50], ["M9", 456.50, 10.50], ["M9", 456.50, 14.50], ["M9", 456.50, 18.50], ["M9", 460.50, 6.50], ["M9", 460.50, 10.50], ["M9", 460.50, 14.50], ["M9", 460.50, 18.50], ["M9", 464.50, 6.50], ["M9", 464.50, 10.50], ["M9", 464.50, 14.50], ["M9", 464.50, 18.50], ["M9", 468.50, 6.50], ["M9", 468.50, 10.50], ["M9", 468.50, 14.50], ["M9", 468.50, 18.50], ["M9", 506.50, 6.50], ["M9", 506.50, 10.50], ["M9", 506.50, 14.50], ["M9", 506.50, 18.50], ["M9", 510.50, 6.50], ["M9", 510.50, 10.50], ["M9", 510.50, 14.50], ["M9", 510.50, 18.50], ["M9", 514.50, 6.50], ["M9", 514.50, 10.50], ["M9", 514.50, 14.50], ["M9", 514.50, 18.50], ["M9", 518.50, 6.50], ["M9", 518.50, 10.50], ["M9", 518.50, 14.50], ["M9", 518.50, 18.50], ["M9", 6.50, 56.50], ["M9", 6.50, 60.50], ["M9", 6.50, 64.50], ["M9", 6.50, 68.50], ["M9", 10.50, 56.50], ["M9", 10.50, 60.50], ["M9", 10.50, 64.50], ["M9", 10.50, 68.50], ["M9", 14.50, 56.50], ["M9", 14.50, 60.50], ["M9", 14.50, 64.50], ["M9", 14.50, 68.50], ["M9", 18.50, 56.50], ["M9", 18.50, 60.50], ["M9", 18.50, 64.50], ["M9", 18.50, 68.50], ["M9", 56.50, 56.50], ["M9", 56.50, 60.50], ["M9", 56.50, 64.50], ["M9", 56.50, 68.50], ["M9", 60.50, 56.50], ["M9", 60.50, 60.50], ["M9", 60.50, 64.50], ["M9", 60.50, 68.50], ["M9", 64.50, 56.50], ["M9", 64.50, 60.50], ["M9", 64.50, 64.50], ["M9", 64.50, 68.50], ["M9", 68.50, 56.50], ["M9", 68.50, 60.50], ["M9", 68.50, 64.50], ["M9", 68.50, 68.50], ["M9", 106.50, 56.50], ["M9", 106.50, 60.50], ["M9", 106.50, 64.50], ["M9", 106.50, 68.50], ["M9", 110.50, 56.50], ["M9", 110.50, 60.50], ["M9", 110.50, 64.50], ["M9", 110.50, 68.50], ["M9", 114.50, 56.50], ["M9", 114.50, 60.50], ["M9", 114.50, 64.50], ["M9", 114.50, 68.50], ["M9", 118.50, 56.50], ["M9", 118.50, 60.50], ["M9", 118.50, 64.50], ["M9", 118.50, 68.50], ["M9", 156.50, 56.50], ["M9", 156.50, 60.50], ["M9", 156.50, 64.50], ["M9", 156.50, 68.50], ["M9", 160.50, 56.50], ["M9", 160.50, 60.50], ["M9", 160.50, 64.50], ["M9", 160.50, 68.50], ["M9", 164.50, 56.50], ["M9", 164.50, 60.50], ["M9", 164.50, 64.50], ["M9", 164.50, 68.50], ["M9", 168.50, 56.50], ["M9", 168.50, 60.50], ["M9", 168.50, 64.50], ["M9", 168.50, 68.50], ["M9", 206.50, 56.50], ["M9", 206.50, 60.50], ["M9", 206.50, 64.50], ["M9", 206.50, 68.50], ["M9", 210.50, 56.50], ["M9", 210.50, 60.50], ["M9", 210.50, 64.50], ["M9", 210.50, 68.50], ["M9", 214.50, 56.50], ["M9", 214.50, 60.50], ["M9", 214.50, 64.50], ["M9", 214.50, 68.50], ["M9", 218.50, 56.50], ["M9", 218.50, 60.50], ["M9", 218.50, 64.50], ["M9", 218.50, 68.50], ["M9", 256.50, 56.50], ["M9", 256.50, 60.50], ["M9", 256.50, 64.50], ["M9", 256.50, 68.50], ["M9", 260.50, 56.50], ["M9", 260.50, 60.50], ["M9", 260.50, 64.50], ["M9", 260.50, 68.50], ["M9", 264.50, 56.50], ["M9", 264.50, 60.50], ["M9", 264.50, 64.50], ["M9", 264.50, 68.50], ["M9", 268.50, 56.50], ["M9", 268.50, 60.50], ["M9", 268.50, 64.50], ["M9", 268.50, 68.50], ["M9", 306.50, 56.50], ["M9", 306.50, 60.50], ["M9", 306.50, 64.50], ["M9", 306.50, 68.50], ["M9", 310.50, 56.50], ["M9", 310.50, 60.50], ["M9", 310.50, 64.50], ["M9", 310.50, 68.50], ["M9", 314.50, 56.50], ["M9", 314.50, 60.50], ["M9", 314.50, 64.50], ["M9", 314.50, 68.50], ["M9", 318.50, 56.50], ["M9", 318.50, 60.50], ["M9", 318.50, 64.50], ["M9", 318.50, 68.50], ["M9", 356.50, 56.50], ["M9", 356.50, 60.50], ["M9", 356.50, 64.50], ["M9", 356.50, 68.50], ["M9", 360.50, 56.50], ["M9", 360.50, 60.50], ["M9", 360.50, 64.50], ["M9", 360.50, 68.50], ["M9", 364.50, 56.50], ["M9", 364.50, 60.50], ["M9", 364.50, 64.50], ["M9", 364.50, 68.50], ["M9", 368.50, 56.50], ["M9", 368.50, 60.50], ["M9", 368.50, 64.50], ["M9", 368.50, 68.50], ["M9", 406.50, 56.50], ["M9", 406.50, 60.50], ["M9", 406.50, 64.50], ["M9", 406.50, 68.50], ["M9", 410.50, 56.50], ["M9", 410.50, 60.50], ["M9", 410.50, 64.50], ["M9", 410.50, 68.50], ["M9", 414.50, 56.50], ["M9", 414.50, 60.50], ["M9", 414.50, 64.50], ["M9", 414.50, 68.50], ["M9", 418.50, 56.50], ["M9", 418.50, 60.50], ["M9", 418.50, 64.50], ["M9", 418.50, 68.50], ["M9", 456.50, 56.50], ["M9", 456.50, 60.50], ["M9", 456.50, 64.50], ["M9", 456.50, 68.50], ["M9", 460.50, 56.50], ["M9", 460.50, 60.50], ["M9", 460.50, 64.50], ["M9", 460.50, 68.50], ["M9", 464.50, 56.50], ["M9", 464.50, 60.50], ["M9", 464.50, 64.50], ["M9", 464.50, 68.50], ["M9", 468.50, 56.50], ["M9", 468.50, 60.50], ["M9", 468.50, 64.50], ["M9", 468.50, 68.50], ["M9", 506.50, 56.50], ["M9", 506.50, 60.50], ["M9", 506.50, 64.50], ["M9", 506.50, 68.50], ["M9", 510.50, 56.50], ["M9", 510.50, 60.50], ["M9", 510.50, 64.50], ["M9", 510.50, 68.50], ["M9", 514.50, 56.50], ["M9", 514.50, 60.50], ["M9", 514.50, 64.50], ["M9", 514.50, 68.50], ["M9", 518.50, 56.50], ["M9", 518.50, 60.50], ["M9", 518.50, 64.50], ["M9", 518.50, 68.50], ["M9", 6.50, 106.50], ["M9", 6.50, 110.50], ["M9", 6.50, 114.50], ["M9", 6.50, 118.50], ["M9", 10.50, 106.50], ["M9", 10.50, 110.50], ["M9", 10.50, 114.50], ["M9", 10.50, 118.50], ["M9", 14.50, 106.50], ["M9", 14.50, 110.50], ["M9", 14.50, 114.50], ["M9", 14.50, 118.50], ["M9", 18.50, 106.50], ["M9", 18.50, 110.50], ["M9", 18.50, 114.50], ["M9", 18.50, 118.50], ["M9", 56.50, 106.50], ["M9", 56.50, 110.50], ["M9", 56.50, 114.50], ["M9", 56.50, 118.50], ["M9", 60.50, 106.50], ["M9", 60.50, 110.50], ["M9", 60.50, 114.50], ["M9", 60.50, 118.50], ["M9", 64.50, 106.50], ["M9", 64.50, 110.50], ["M9", 64.50, 114.50], ["M9", 64.50, 118.50], ["M9", 68.50, 106.50], ["M9", 68.50, 110.50], ["M9", 68.50, 114.50], ["M9", 68.50, 118.50], ["M9", 106.50, 106.50], ["M9", 106.50, 110.50], ["M9", 106.50, 114.50], ["M9", 106.50, 118.50], ["M9", 110.50, 106.50], ["M9", 110.50, 110.50], ["M9", 110.50, 114.50], ["M9", 110.50, 118.50], ["M9", 114.50, 106.50], ["M9", 114.50, 110.50], ["M9", 114.50, 114.50], ["M9", 114.50, 118.50], ["M9", 118.50, 106.50], ["M9", 118.50, 110.50], ["M9", 118.50, 114.50], ["M9", 118.50, 118.50], ["M9", 156.50, 106.50], ["M9", 156.50, 110.50], ["M9", 156.50, 114.50], ["M9", 156.50, 118.50], ["M9", 160.50, 106.50], ["M9", 160.50, 110.50], ["M9", 160.50, 114.50], ["M9", 160.50, 118.50], ["M9", 164.50, 106.50], ["M9", 164.50, 110.50], ["M9", 164.50, 114.50], ["M9", 164.50, 118.50], ["M9", 168.50, 106.50], ["M9", 168.50, 110.50], ["M9", 168.50, 114.50], ["M9", 168.50, 118.50], ["M9", 206.50, 106.50], ["M9", 206.50, 110.50], ["M9", 206.50, 114.50], ["M9", 206.50, 118.50], ["M9", 210.50, 106.50], ["M9", 210.50, 110.50], ["M9", 210.50, 114.50], ["M9", 210.50, 118.50], ["M9", 214.50, 106.50], ["M9", 214.50, 110.50], ["M9", 214.50, 114.50], ["M9", 214.50, 118.50], ["M9", 218.50, 106.50], ["M9", 218.50, 110.50], ["M9", 218.50, 114.50], ["M9", 218.50, 118.50], ["M9", 256.50, 106.50], ["M9", 256.50, 110.50], ["M9", 256.50, 114.50], ["M9", 256.50, 118.50], ["M9", 260.50, 106.50], ["M9", 260.50, 110.50], ["M9", 260.50, 114.50], ["M9", 260.50, 118.50], ["M9", 264.50, 106.50], ["M9", 264.50, 110.50], ["M9", 264.50, 114.50], ["M9", 264.50, 118.50], ["M9", 268.50, 106.50], ["M9", 268.50, 110.50], ["M9", 268.50, 114.50], ["M9", 268.50, 118.50], ["M9", 306.50, 106.50], ["M9", 306.50, 110.50], ["M9", 306.50, 114.50], ["M9", 306.50, 118.50], ["M9", 310.50, 106.50], ["M9", 310.50, 110.50], ["M9", 310.50, 114.50], ["M9", 310.50, 118.50], ["M9", 314.50, 106.50], ["M9", 314.50, 110.50], ["M9", 314.50, 114.50], ["M9", 314.50, 118.50], ["M9", 318.50, 106.50], ["M9", 318.50, 110.50], ["M9", 318.50, 114.50], ["M9", 318.50, 118.50], ["M9", 356.50, 106.50], ["M9", 356.50, 110.50], ["M9", 356.50, 114.50], ["M9", 356.50, 118.50], ["M9", 360.50, 106.50], ["M9", 360.50, 110.50], ["M9", 360.50, 114.50], ["M9", 360.50, 118.50], ["M9", 364.50, 106.50], ["M9", 364.50, 110.50], ["M9", 364.50, 114.50], ["M9", 364.50, 118.50], ["M9", 368.50, 106.50], ["M9", 368.50, 110.50], ["M9", 368.50, 114.50], ["M9", 368.50, 118.50], ["M9", 406.50, 106.50], ["M9", 406.50, 110.50], ["M9", 406.50, 114.50], ["M9", 406.50, 118.50], ["M9", 410.50, 106.50], ["M9", 410.50, 110.50], ["M9", 410.50, 114.50], ["M9", 410.50, 118.50], ["M9", 414.50, 106.50], ["M9", 414.50, 110.50], ["M9", 414.50, 114.50], ["M9", 414.50, 118.50], ["M9", 418.50, 106.50], ["M9", 418.50, 110.50], ["M9", 418.50, 114.50], ["M9", 418.50, 118.50], ["M9", 456.50, 106.50], ["M9", 456.50, 110.50], ["M9", 456.50, 114.50], ["M9", 456.50, 118.50], ["M9", 460.50, 106.50], ["M9", 460.50, 110.50], ["M9", 460.50, 114.50], ["M9", 460.50, 118.50], ["M9", 464.50, 106.50], ["M9", 464.50, 110.50], ["M9", 464.50, 114.50], ["M9", 464.50, 118.50], ["M9", 468.50, 106.50], ["M9", 468.50, 110.50], ["M9", 468.50, 114.50], ["M9", 468.50, 118.50], ["M9", 506.50, 106.50], ["M9", 506.50, 110.50], ["M9", 506.50, 114.50], ["M9", 506.50, 118.50], ["M9", 510.50, 106.50], ["M9", 510.50, 110.50], ["M9", 510.50, 114.50], ["M9", 510.50, 118.50], ["M9", 514.50, 106.50], ["M9", 514.50, 110.50], ["M9", 514.50, 114.50], ["M9", 514.50, 118.50], ["M9", 518.50, 106.50], ["M9", 518.50, 110.50], ["M9", 518.50, 114.50], ["M9", 518.50, 118.50], ["M9", 6.50, 156.50], ["M9", 6.50, 160.50], ["M9", 6.50, 164.50], ["M9", 6.50, 168.50], ["M9", 10.50, 156.50], ["M9", 10.50, 160.50], ["M9", 10.50, 164.50], ["M9", 10.50, 168.50], ["M9", 14.50, 156.50], ["M9", 14.50, 160.50], ["M9", 14.50, 164.50], ["M9", 14.50, 168.50], ["M9", 18.50, 156.50], ["M9", 18.50, 160.50], ["M9", 18.50, 164.50], ["M9", 18.50, 168.50], ["M9", 56.50, 156.50], ["M9", 56.50, 160.50], ["M9", 56.50, 164.50], ["M9", 56.50, 168.50], ["M9", 60.50, 156.50], ["M9", 60.50, 160.50], ["M9", 60.50, 164.50], ["M9", 60.50, 168.50], ["M9", 64.50, 156.50], ["M9", 64.50, 160.50], ["M9", 64.50, 164.50], ["M9", 64.50, 168.50], ["M9", 68.50, 156.50], ["M9", 68.50, 160.50], ["M9", 68.50, 164.50], ["M9", 68.50, 168.50], ["M9", 106.50, 156.50], ["M9", 106.50, 160.50], ["M9", 106.50, 164.50], ["M9", 106.50, 168.50], ["M9", 110.50, 156.50], ["M9", 110.50, 160.50], ["M9", 110.50, 164.50], ["M9", 110.50, 168.50], ["M9", 114.50, 156.50], ["M9", 114.50, 160.50], ["M9", 114.50, 164.50], ["M9", 114.50, 168.50], ["M9", 118.50, 156.50], ["M9", 118.50, 160.50], ["M9", 118.50, 164.50], ["M9", 118.50, 168.50], ["M9", 156.50, 156.50], ["M9", 156.50, 160.50], ["M9", 156.50, 164.50], ["M9", 156.50, 168.50], ["M9", 160.50, 156.50], ["M9", 160.50, 160.50], ["M9", 160.50, 164.50], ["M9", 160.50, 168.50], ["M9", 164.50, 156.50], ["M9", 164.50, 160.50], ["M9", 164.50, 164.50], ["M9", 164.50, 168.50], ["M9", 168.50, 156.50], ["M9", 168.50, 160.50], ["M9", 168.50, 164.50], ["M9", 168.50, 168.50], ["M9", 206.50, 156.50], ["M9", 206.50, 160.50], ["M9", 206.50, 164.50], ["M9", 206.50, 168.50], ["M9", 210.50, 156.50], ["M9", 210.50, 160.50], ["M9", 210.50, 164.50], ["M9", 210.50, 168.50], ["M9", 214.50, 156.50], ["M9", 214.50, 160.50], ["M9", 214.50, 164.50], ["M9", 214.50, 168.50], ["M9", 218.50, 156.50], ["M9", 218.50, 160.50], ["M9", 218.50, 164.50], ["M9", 218.50, 168.50], ["M9", 256.50, 156.50], ["M9", 256.50, 160.50], ["M9", 256.50, 164.50], ["M9", 256.50, 168.50], ["M9", 260.50, 156.50], ["M9", 260.50, 160.50], ["M9", 260.50, 164.50], ["M9", 260.50, 168.50], ["M9", 264.50, 156.50], ["M9", 264.50, 160.50], ["M9", 264.50, 164.50], ["M9", 264.50, 168.50], ["M9", 268.50, 156.50], ["M9", 268.50, 160.50], ["M9", 268.50, 164.50], ["M9", 268.50, 168.50], ["M9", 306.50, 156.50], ["M9", 306.50, 160.50], ["M9", 306.50, 164.50], ["M9", 306.50, 168.50], ["M9", 310.50, 156.50], ["M9", 310.50, 160.50], ["M9", 310.50, 164.50], ["M9", 310.50, 168.50], ["M9", 314.50, 156.50], ["M9", 314.50, 160.50], ["M9", 314.50, 164.50], ["M9", 314.50, 168.50], ["M9", 318.50, 156.50], ["M9", 318.50, 160.50], ["M9", 318.50, 164.50], ["M9", 318.50, 168.50], ["M9", 356.50, 156.50], ["M9", 356.50, 160.50], ["M9", 356.50, 164.50], ["M9", 356.50, 168.50], ["M9", 360.50, 156.50], ["M9", 360.50, 160.50], ["M9", 360.50, 164.50], ["M9", 360.50, 168.50], ["M9", 364.50, 156.50], ["M9", 364.50, 160.50], ["M9", 364.50, 164.50], ["M9", 364.50, 168.50], ["M9", 368.50, 156.50], ["M9", 368.50, 160.50], ["M9", 368.50, 164.50], ["M9", 368.50, 168.50], ["M9", 406.50, 156.50], ["M9", 406.50, 160.50], ["M9", 406.50, 164.50], ["M9", 406.50, 168.50], ["M9", 410.50, 156.50], ["M9", 410.50, 160.50], ["M9", 410.50, 164.50], ["M9", 410.50, 168.50], ["M9", 414.50, 156.50], ["M9", 414.50, 160.50], ["M9", 414.50, 164.50], ["M9", 414.50, 168.50], ["M9", 418.50, 156.50], ["M9", 418.50, 160.50], ["M9", 418.50, 164.50], ["M9", 418.50, 168.50], ["M9", 456.50, 156.50], ["M9", 456.50, 160.50], ["M9", 456.50, 164.50], ["M9", 456.50, 168.50], ["M9", 460.50, 156.50], ["M9", 460.50, 160.50], ["M9", 460.50, 164.50], ["M9", 460.50, 168.50], ["M9", 464.50, 156.50], ["M9", 464.50, 160.50], ["M9", 464.50, 164.50], ["M9", 464.50, 168.50], ["M9", 468.50, 156.50], ["M9", 468.50, 160.50], ["M9", 468.50, 164.50], ["M9", 468.50, 168.50], ["M9", 506.50, 156.50], ["M9", 506.50, 160.50], ["M9", 506.50, 164.50], ["M9", 506.50, 168.50], ["M9", 510.50, 156.50], ["M9", 510.50, 160.50], ["M9", 510.50, 164.50], ["M9", 510.50, 168.50], ["M9", 514.50, 156.50], ["M9", 514.50, 160.50], ["M9", 514.50, 164.50], ["M9", 514.50, 168.50], ["M9", 518.50, 156.50], ["M9", 518.50, 160.50], ["M9", 518.50, 164.50], ["M9", 518.50, 168.50], ["M9", 6.50, 206.50], ["M9", 6.50, 210.50], ["M9", 6.50, 214.50], ["M9", 6.50, 218.50], ["M9", 10.50, 206.50], ["M9", 10.50, 210.50], ["M9", 10.50, 214.50], ["M9", 10.50, 218.50], ["M9", 14.50, 206.50], ["M9", 14.50, 210.50], ["M9", 14.50, 214.50], ["M9", 14.50, 218.50], ["M9", 18.50, 206.50], ["M9", 18.50, 210.50], ["M9", 18.50, 214.50], ["M9", 18.50, 218.50], ["M9", 56.50, 206.50], ["M9", 56.50, 210.50], ["M9", 56.50, 214.50], ["M9", 56.50, 218.50], ["M9", 60.50, 206.50], ["M9", 60.50, 210.50], ["M9", 60.50, 214.50], ["M9", 60.50, 218.50], ["M9", 64.50, 206.50], ["M9", 64.50, 210.50], ["M9", 64.50, 214.50], ["M9", 64.50, 218.50], ["M9", 68.50, 206.50], ["M9", 68.50, 210.50], ["M9", 68.50, 214.50], ["M9", 68.50, 218.50], ["M9", 106.50, 206.50], ["M9", 106.50, 210.50], ["M9", 106.50, 214.50], ["M9", 106.50, 218.50], ["M9", 110.50, 206.50], ["M9", 110.50, 210.50], ["M9", 110.50, 214.50], ["M9", 110.50, 218.50], ["M9", 114.50, 206.50], ["M9", 114.50, 210.50], ["M9", 114.50, 214.50], ["M9", 114.50, 218.50], ["M9", 118.50, 206.50], ["M9", 118.50, 210.50], ["M9", 118.50, 214.50], ["M9", 118.50, 218.50], ["M9", 156.50, 206.50], ["M9", 156.50, 210.50], ["M9", 156.50, 214.50], ["M9", 156.50, 218.50], ["M9", 160.50, 206.50], ["M9", 160.50, 210.50], ["M9", 160.50, 214.50], ["M9", 160.50, 218.50], ["M9", 164.50, 206.50], ["M9", 164.50, 210.50], ["M9", 164.50, 214.50], ["M9", 164.50, 218.50], ["M9", 168.50, 206.50], ["M9", 168.50, 210.50], ["M9", 168.50, 214.50], ["M9", 168.50, 218.50], ["M9", 206.50, 206.50], ["M9", 206.50, 210.50], ["M9", 206.50, 214.50], ["M9", 206.50, 218.50], ["M9", 210.50, 206.50], ["M9", 210.50, 210.50], ["M9", 210.50, 214.50], ["M9", 210.50, 218.50], ["M9", 214.50, 206.50], ["M9", 214.50, 210.50], ["M9", 214.50, 214.50], ["M9", 214.50, 218.50], ["M9", 218.50, 206.50], ["M9", 218.50, 210.50], ["M9", 218.50, 214.50], ["M9", 218.50, 218.50], ["M9", 256.50, 206.50], ["M9", 256.50, 210.50], ["M9", 256.50, 214.50], ["M9", 256.50, 218.50], ["M9", 260.50, 206.50], ["M9", 260.50, 210.50], ["M9", 260.50, 214.50], ["M9", 260.50, 218.50], ["M9", 264.50, 206.50], ["M9", 264.50, 210.50], ["M9", 264.50, 214.50], ["M9", 264.50, 218.50], ["M9", 268.50, 206.50], ["M9", 268.50, 210.50], ["M9", 268.50, 214.50], ["M9", 268.50, 218.50], ["M9", 306.50, 206.50], ["M9", 306.50, 210.50], ["M9", 306.50, 214.50], ["M9", 306.50, 218.50], ["M9", 310.50, 206.50], ["M9", 310.50, 210.50], ["M9", 310.50, 214.50], ["M9", 310.50, 218.50], ["M9", 314.50, 206.50], ["M9", 314.50, 210.50], ["M9", 314.50, 214.50], ["M9", 314.50, 218.50], ["M9", 318.50, 206.50], ["M9", 318.50, 210.50], ["M9", 318.50, 214.50], ["M9", 318.50, 218.50], ["M9", 356.50, 206.50], ["M9", 356.50, 210.50], ["M9", 356.50, 214.50], ["M9", 356.50, 218.50], ["M9", 360.50, 206.50], ["M9", 360.50, 210.50], ["M9", 360.50, 214.50], ["M9", 360.50, 218.50], ["M9", 364.50, 206.50], ["M9", 364.50, 210.50], ["M9", 364.50, 214.50], ["M9", 364.50, 218.50], ["M9", 368.50, 206.50], ["M9", 368.50, 210.50], ["M9", 368.50, 214.50], ["M9", 368.50, 218.50], ["M9", 406.50, 206.50], ["M9", 406.50, 210.50], ["M9", 406.50, 214.50], ["M9", 406.50, 218.50], ["M9", 410.50, 206.50], ["M9", 410.50, 210.50], ["M9", 410.50, 214.50], ["M9", 410.50, 218.50], ["M9", 414.50, 206.50], ["M9", 414.50, 210.50], ["M9", 414.50, 214.50], ["M9", 414.50, 218.50], ["M9", 418.50, 206.50], ["M9", 418.50, 210.50], ["M9", 418.50, 214.50], ["M9", 418.50, 218.50], ["M9", 456.50, 206.50], ["M9", 456.50, 210.50], ["M9", 456.50, 214.50], ["M9", 456.50, 218.50], ["M9", 460.50, 206.50], ["M9", 460.50, 210.50], ["M9", 460.50, 214.50], ["M9", 460.50, 218.50], ["M9", 464.50, 206.50], ["M9", 464.50, 210.50], ["M9", 464.50, 214.50], ["M9", 464.50, 218.50], ["M9", 468.50, 206.50], ["M9", 468.50, 210.50], ["M9", 468.50, 214.50], ["M9", 468.50, 218.50], ["M9", 506.50, 206.50], ["M9", 506.50, 210.50], ["M9", 506.50, 214.50], ["M9", 506.50, 218.50], ["M9", 510.50, 206.50], ["M9", 510.50, 210.50], ["M9", 510.50, 214.50], ["M9", 510.50, 218.50], ["M9", 514.50, 206.50], ["M9", 514.50, 210.50], ["M9", 514.50, 214.50], ["M9", 514.50, 218.50], ["M9", 518.50, 206.50], ["M9", 518.50, 210.50], ["M9", 518.50, 214.50], ["M9", 518.50, 218.50]]
sources.VSS = [["M9", 31.50, 31.50], ["M9", 31.50, 35.50], ["M9", 31.50, 39.50], ["M9", 31.50, 43.50], ["M9", 35.50, 31.50], ["M9", 35.50, 35.50], ["M9", 35.50, 39.50], ["M9", 35.50, 43.50], ["M9", 39.50, 31.50], ["M9", 39.50, 35.50], ["M9", 39.50, 39.50], ["M9", 39.50, 43.50], ["M9", 43.50, 31.50], ["M9", 43.50, 35.50], ["M9", 43.50, 39.50], ["M9", 43.50, 43.50], ["M9", 81.50, 31.50], ["M9", 81.50, 35.50], ["M9", 81.50, 39.50], ["M9", 81.50, 43.50], ["M9", 85.50, 31.50], ["M9", 85.50, 35.50], ["M9", 85.50, 39.50], ["M9", 85.50, 43.50], ["M9", 89.50, 31.50], ["M9", 89.50, 35.50], ["M9", 89.50, 39.50], ["M9", 89.50, 43.50], ["M9", 93.50, 31.50], ["M9", 93.50, 35.50], ["M9", 93.50, 39.50], ["M9", 93.50, 43.50], ["M9", 131.50, 31.50], ["M9", 131.50, 35.50], ["M9", 131.50, 39.50], ["M9", 131.50, 43.50], ["M9", 135.50, 31.50], ["M9", 135.50, 35.50], ["M9", 135.50, 39.50], ["M9", 135.50, 43.50], ["M9", 139.50, 31.50], ["M9", 139.50, 35.50], ["M9", 139.50, 39.50], ["M9", 139.50, 43.50], ["M9", 143.50, 31.50], ["M9", 143.50, 35.50], ["M9", 143.50, 39.50], ["M9", 143.50, 43.50], ["M9", 181.50, 31.50], ["M9", 181.50, 35.50], ["M9", 181.50, 39.50], ["M9", 181.50, 43.50], ["M9", 185.50, 31.50], ["M9", 185.50, 35.50], ["M9", 185.50, 39.50], ["M9", 185.50, 43.50], ["M9", 189.50, 31.50], ["M9", 189.50, 35.50], ["M9", 189.50, 39.50], ["M9", 189.50, 43.50], ["M9", 193.50, 31.50], ["M9", 193.50, 35.50], ["M9", 193.50, 39.50], ["M9", 193.50, 43.50], ["M9", 231.50, 31.50], ["M9", 231.50, 35.50], ["M9", 231.50, 39.50], ["M9", 231.50, 43.50], ["M9", 235.50, 31.50], ["M9", 235.50, 35.50], ["M9", 235.50, 39.50], ["M9", 235.50, 43.50], ["M9", 239.50, 31.50], ["M9", 239.50, 35.50], ["M9", 239.50, 39.50], ["M9", 239.50, 43.50], ["M9", 243.50, 31.50], ["M9", 243.50, 35.50], ["M9", 243.50, 39.50], ["M9", 243.50, 43.50], ["M9", 281.50, 31.50], ["M9", 281.50, 35.50], ["M9", 281.50, 39.50], ["M9", 281.50, 43.50], ["M9", 285.50, 31.50], ["M9", 285.50, 35.50], ["M9", 285.50, 39.50], ["M9", 285.50, 43.50], ["M9", 289.50, 31.50], ["M9", 289.50, 35.50], ["M9", 289.50, 39.50], ["M9", 289.50, 43.50], ["M9", 293.50, 31.50], ["M9", 293.50, 35.50], ["M9", 293.50, 39.50], ["M9", 293.50, 43.50], ["M9", 331.50, 31.50], ["M9", 331.50, 35.50], ["M9", 331.50, 39.50], ["M9", 331.50, 43.50], ["M9", 335.50, 31.50], ["M9", 335.50, 35.50], ["M9", 335.50, 39.50], ["M9", 335.50, 43.50], ["M9", 339.50, 31.50], ["M9", 339.50, 35.50], ["M9", 339.50, 39.50], ["M9", 339.50, 43.50], ["M9", 343.50, 31.50], ["M9", 343.50, 35.50], ["M9", 343.50, 39.50], ["M9", 343.50, 43.50], ["M9", 381.50, 31.50], ["M9", 381.50, 35.50], ["M9", 381.50, 39.50], ["M9", 381.50, 43.50], ["M9", 385.50, 31.50], ["M9", 385.50, 35.50], ["M9", 385.50, 39.50], ["M9", 385.50, 43.50], ["M9", 389.50, 31.50], ["M9", 389.50, 35.50], ["M9", 389.50, 39.50], ["M9", 389.50, 43.50], ["M9", 393.50, 31.50], ["M9", 393.50, 35.50], ["M9", 393.50, 39.50], ["M9", 393.50, 43.50], ["M9", 431.50, 31.50], ["M9", 431.50, 35.50], ["M9", 431.50, 39.50], ["M9", 431.50, 43.50], ["M9", 435.50, 31.50], ["M9", 435.50, 35.50], ["M9", 435.50, 39.50], ["M9", 435.50, 43.50], ["M9", 439.50, 31.50], ["M9", 439.50, 35.50], ["M9", 439.50, 39.50], ["M9", 439.50, 43.50], ["M9", 443.50, 31.50], ["M9", 443.50, 35.50], ["M9", 443.50, 39.50], ["M9", 443.50, 43.50], ["M9", 481.50, 31.50], ["M9", 481.50, 35.50], ["M9", 481.50, 39.50], ["M9", 481.50, 43.50], ["M9", 485.50, 31.50], ["M9", 485.50, 35.50], ["M9", 485.50, 39.50], ["M9", 485.50, 43.50], ["M9", 489.50, 31.50], ["M9", 489.50, 35.50], ["M9", 489.50, 39.50], ["M9", 489.50, 43.50], ["M9", 493.50, 31.50], ["M9", 493.50, 35.50], ["M9", 493.50, 39.50], ["M9", 493.50, 43.50], ["M9", 31.50, 81.50], ["M9", 31.50, 85.50], ["M9", 31.50, 89.50], ["M9", 31.50, 93.50], ["M9", 35.50, 81.50], ["M9", 35.50, 85.50], ["M9", 35.50, 89.50], ["M9", 35.50, 93.50], ["M9", 39.50, 81.50], ["M9", 39.50, 85.50], ["M9", 39.50, 89.50], ["M9", 39.50, 93.50], ["M9", 43.50, 81.50], ["M9", 43.50, 85.50], ["M9", 43.50, 89.50], ["M9", 43.50, 93.50], ["M9", 81.50, 81.50], ["M9", 81.50, 85.50], ["M9", 81.50, 89.50], ["M9", 81.50, 93.50], ["M9", 85.50, 81.50], ["M9", 85.50, 85.50], ["M9", 85.50, 89.50], ["M9", 85.50, 93.50], ["M9", 89.50, 81.50], ["M9", 89.50, 85.50], ["M9", 89.50, 89.50], ["M9", 89.50, 93.50], ["M9", 93.50, 81.50], ["M9", 93.50, 85.50], ["M9", 93.50, 89.50], ["M9", 93.50, 93.50], ["M9", 131.50, 81.50], ["M9", 131.50, 85.50], ["M9", 131.50, 89.50], ["M9", 131.50, 93.50], ["M9", 135.50, 81.50], ["M9", 135.50, 85.50], ["M9", 135.50, 89.50], ["M9", 135.50, 93.50], ["M9", 139.50, 81.50], ["M9", 139.50, 85.50], ["M9", 139.50, 89.50], ["M9", 139.50, 93.50], ["M9", 143.50, 81.50], ["M9", 143.50, 85.50], ["M9", 143.50, 89.50], ["M9", 143.50, 93.50], ["M9", 181.50, 81.50], ["M9", 181.50, 85.50], ["M9", 181.50, 89.50], ["M9", 181.50, 93.50], ["M9", 185.50, 81.50], ["M9", 185.50, 85.50], ["M9", 185.50, 89.50], ["M9", 185.50, 93.50], ["M9", 189.50, 81.50], ["M9", 189.50, 85.50], ["M9", 189.50, 89.50], ["M9", 189.50, 93.50], ["M9", 193.50, 81.50], ["M9", 193.50, 85.50], ["M9", 193.50, 89.50], ["M9", 193.50, 93.50], ["M9", 231.50, 81.50], ["M9", 231.50, 85.50], ["M9", 231.50, 89.50], ["M9", 231.50, 93.50], ["M9", 235.50, 81.50], ["M9", 235.50, 85.50], ["M9", 235.50, 89.50], ["M9", 235.50, 93.50], ["M9", 239.50, 81.50], ["M9", 239.50, 85.50], ["M9", 239.50, 89.50], ["M9", 239.50, 93.50], ["M9", 243.50, 81.50], ["M9", 243.50, 85.50], ["M9", 243.50, 89.50], ["M9", 243.50, 93.50], ["M9", 281.50, 81.50], ["M9", 281.50, 85.50], ["M9", 281.50, 89.50], ["M9", 281.50, 93.50], ["M9", 285.50, 81.50], ["M9", 285.50, 85.50], ["M9", 285.50, 89.50], ["M9", 285.50, 93.50], ["M9", 289.50, 81.50], ["M9", 289.50, 85.50], ["M9", 289.50, 89.50], ["M9", 289.50, 93.50], ["M9", 293.50, 81.50], ["M9", 293.50, 85.50], ["M9", 293.50, 89.50], ["M9", 293.50, 93.50], ["M9", 331.50, 81.50], ["M9", 331.50, 85.50], ["M9", 331.50, 89.50], ["M9", 331.50, 93.50], ["M9", 335.50, 81.50], ["M9", 335.50, 85.50], ["M9", 335.50, 89.50], ["M9", 335.50, 93.50], ["M9", 339.50, 81.50], ["M9", 339.50, 85.50], ["M9", 339.50, 89.50], ["M9", 339.50, 93.50], ["M9", 343.50, 81.50], ["M9", 343.50, 85.50], ["M9", 343.50, 89.50], ["M9", 343.50, 93.50], ["M9", 381.50, 81.50], ["M9", 381.50, 85.50], ["M9", 381.50, 89.50], ["M9", 381.50, 93.50], ["M9", 385.50, 81.50], ["M9", 385.50, 85.50], ["M9", 385.50, 89.50], ["M9", 385.50, 93.50], ["M9", 389.50, 81.50], ["M9", 389.50, 85.50], ["M9", 389.50, 89.50], ["M9", 389.50, 93.50], ["M9", 393.50, 81.50], ["M9", 393.50, 85.50], ["M9", 393.50, 89.50], ["M9", 393.50, 93.50], ["M9", 431.50, 81.50], ["M9", 431.50, 85.50], ["M9", 431.50, 89.50], ["M9", 431.50, 93.50], ["M9", 435.50, 81.50], ["M9", 435.50, 85.50], ["M9", 435.50, 89.50], ["M9", 435.50, 93.50], ["M9", 439.50, 81.50], ["M9", 439.50, 85.50], ["M9", 439.50, 89.50], ["M9", 439.50, 93.50], ["M9", 443.50, 81.50], ["M9", 443.50, 85.50], ["M9", 443.50, 89.50], ["M9", 443.50, 93.50], ["M9", 481.50, 81.50], ["M9", 481.50, 85.50], ["M9", 481.50, 89.50], ["M9", 481.50, 93.50], ["M9", 485.50, 81.50], ["M9", 485.50, 85.50], ["M9", 485.50, 89.50], ["M9", 485.50, 93.50], ["M9", 489.50, 81.50], ["M9", 489.50, 85.50], ["M9", 489.50, 89.50], ["M9", 489.50, 93.50], ["M9", 493.50, 81.50], ["M9", 493.50, 85.50], ["M9", 493.50, 89.50], ["M9", 493.50, 93.50], ["M9", 31.50, 131.50], ["M9", 31.50, 135.50], ["M9", 31.50, 139.50], ["M9", 31.50, 143.50], ["M9", 35.50, 131.50], ["M9", 35.50, 135.50], ["M9", 35.50, 139.50], ["M9", 35.50, 143.50], ["M9", 39.50, 131.50], ["M9", 39.50, 135.50], ["M9", 39.50, 139.50], ["M9", 39.50, 143.50], ["M9", 43.50, 131.50], ["M9", 43.50, 135.50], ["M9", 43.50, 139.50], ["M9", 43.50, 143.50], ["M9", 81.50, 131.50], ["M9", 81.50, 135.50], ["M9", 81.50, 139.50], ["M9", 81.50, 143.50], ["M9", 85.50, 131.50], ["M9", 85.50, 135.50], ["M9", 85.50, 139.50], ["M9", 85.50, 143.50], ["M9", 89.50, 131.50], ["M9", 89.50, 135.50], ["M9", 89.50, 139.50], ["M9", 89.50, 143.50], ["M9", 93.50, 131.50], ["M9", 93.50, 135.50], ["M9", 93.50, 139.50], ["M9", 93.50, 143.50], ["M9", 131.50, 131.50], ["M9", 131.50, 135.50], ["M9", 131.50, 139.50], ["M9", 131.50, 143.50], ["M9", 135.50, 131.50], ["M9", 135.50, 135.50], ["M9", 135.50, 139.50], ["M9", 135.50, 143.50], ["M9", 139.50, 131.50], ["M9", 139.50, 135.50], ["M9", 139.50, 139.50], ["M9", 139.50, 143.50], ["M9", 143.50, 131.50], ["M9", 143.50, 135.50], ["M9", 143.50, 139.50], ["M9", 143.50, 143.50], ["M9", 181.50, 131.50], ["M9", 181.50, 135.50], ["M9", 181.50, 139.50], ["M9", 181.50, 143.50], ["M9", 185.50, 131.50], ["M9", 185.50, 135.50], ["M9", 185.50, 139.50], ["M9", 185.50, 143.50], ["M9", 189.50, 131.50], ["M9", 189.50, 135.50], ["M9", 189.50, 139.50], ["M9", 189.50, 143.50], ["M9", 193.50, 131.50], ["M9", 193.50, 135.50], ["M9", 193.50, 139.50], ["M9", 193.50, 143.50], ["M9", 231.50, 131.50], ["M9", 231.50, 135.50], ["M9", 231.50, 139.50], ["M9", 231.50, 143.50], ["M9", 235.50, 131.50], ["M9", 235.50, 135.50], ["M9", 235.50, 139.50], ["M9", 235.50, 143.50], ["M9", 239.50, 131.50], ["M9", 239.50, 135.50], ["M9", 239.50, 139.50], ["M9", 239.50, 143.50], ["M9", 243.50, 131.50], ["M9", 243.50, 135.50], ["M9", 243.50, 139.50], ["M9", 243.50, 143.50], ["M9", 281.50, 131.50], ["M9", 281.50, 135.50], ["M9", 281.50, 139.50], ["M9", 281.50, 143.50], ["M9", 285.50, 131.50], ["M9", 285.50, 135.50], ["M9", 285.50, 139.50], ["M9", 285.50, 143.50], ["M9", 289.50, 131.50], ["M9", 289.50, 135.50], ["M9", 289.50, 139.50], ["M9", 289.50, 143.50], ["M9", 293.50, 131.50], ["M9", 293.50, 135.50], ["M9", 293.50, 139.50], ["M9", 293.50, 143.50], ["M9", 331.50, 131.50], ["M9", 331.50, 135.50], ["M9", 331.50, 139.50], ["M9", 331.50, 143.50], ["M9", 335.50, 131.50], ["M9", 335.50, 135.50], ["M9", 335.50, 139.50], ["M9", 335.50, 143.50], ["M9", 339.50, 131.50], ["M9", 339.50, 135.50], ["M9", 339.50, 139.50], ["M9", 339.50, 143.50], ["M9", 343.50, 131.50], ["M9", 343.50, 135.50], ["M9", 343.50, 139.50], ["M9", 343.50, 143.50], ["M9", 381.50, 131.50], ["M9", 381.50, 135.50], ["M9", 381.50, 139.50], ["M9", 381.50, 143.50], ["M9", 385.50, 131.50], ["M9", 385.50, 135.50], ["M9", 385.50, 139.50], ["M9", 385.50, 143.50], ["M9", 389.50, 131.50], ["M9", 389.50, 135.50], ["M9", 389.50, 139.50], ["M9", 389.50, 143.50], ["M9", 393.50, 131.50], ["M9", 393.50, 135.50], ["M9", 393.50, 139.50], ["M9", 393.50, 143.50], ["M9", 431.50, 131.50], ["M9", 431.50, 135.50], ["M9", 431.50, 139.50], ["M9", 431.50, 143.50], ["M9", 435.50, 131.50], ["M9", 435.50, 135.50], ["M9", 435.50, 139.50], ["M9", 435.50, 143.50], ["M9", 439.50, 131.50], ["M9", 439.50, 135.50], ["M9", 439.50, 139.50], ["M9", 439.50, 143.50], ["M9", 443.50, 131.50], ["M9", 443.50, 135.50], ["M9", 443.50, 139.50], ["M9", 443.50, 143.50], ["M9", 481.50, 131.50], ["M9", 481.50, 135.50], ["M9", 481.50, 139.50], ["M9", 481.50, 143.50], ["M9", 485.50, 131.50], ["M9", 485.50, 135.50], ["M9", 485.50, 139.50], ["M9", 485.50, 143.50], ["M9", 489.50, 131.50], ["M9", 489.50, 135.50], ["M9", 489.50, 139.50], ["M9", 489.50, 143.50], ["M9", 493.50, 131.50], ["M9", 493.50, 135.50], ["M9", 493.50, 139.50], ["M9", 493.50, 143.50], ["M9", 31.50, 181.50], ["M9", 31.50, 185.50], ["M9", 31.50, 189.50], ["M9", 31.50, 193.50], ["M9", 35.50, 181.50], ["M9", 35.50, 185.50], ["M9", 35.50, 189.50], ["M9", 35.50, 193.50], ["M9", 39.50, 181.50], ["M9", 39.50, 185.50], ["M9", 39.50, 189.50], ["M9", 39.50, 193.50], ["M9", 43.50, 181.50], ["M9", 43.50, 185.50], ["M9", 43.50, 189.50], ["M9", 43.50, 193.50], ["M9", 81.50, 181.50], ["M9", 81.50, 185.50], ["M9", 81.50, 189.50], ["M9", 81.50, 193.50], ["M9", 85.50, 181.50], ["M9", 85.50, 185.50], ["M9", 85.50, 189.50], ["M9", 85.50, 193.50], ["M9", 89.50, 181.50], ["M9", 89.50, 185.50], ["M9", 89.50, 189.50], ["M9", 89.50, 193.50], ["M9", 93.50, 181.50], ["M9", 93.50, 185.50], ["M9", 93.50, 189.50], ["M9", 93.50, 193.50], ["M9", 131.50, 181.50], ["M9", 131.50, 185.50], ["M9", 131.50, 189.50], ["M9", 131.50, 193.50], ["M9", 135.50, 181.50], ["M9", 135.50, 185.50], ["M9", 135.50, 189.50], ["M9", 135.50, 193.50], ["M9", 139.50, 181.50], ["M9", 139.50, 185.50], ["M9", 139.50, 189.50], ["M9", 139.50, 193.50], ["M9", 143.50, 181.50], ["M9", 143.50, 185.50], ["M9", 143.50, 189.50], ["M9", 143.50, 193.50], ["M9", 181.50, 181.50], ["M9", 181.50, 185.50], ["M9", 181.50, 189.50], ["M9", 181.50, 193.50], ["M9", 185.50, 181.50], ["M9", 185.50, 185.50], ["M9", 185.50, 189.50], ["M9", 185.50, 193.50], ["M9", 189.50, 181.50], ["M9", 189.50, 185.50], ["M9", 189.50, 189.50], ["M9", 189.50, 193.50], ["M9", 193.50, 181.50], ["M9", 193.50, 185.50], ["M9", 193.50, 189.50], ["M9", 193.50, 193.50], ["M9", 231.50, 181.50], ["M9", 231.50, 185.50], ["M9", 231.50, 189.50], ["M9", 231.50, 193.50], ["M9", 235.50, 181.50], ["M9", 235.50, 185.50], ["M9", 235.50, 189.50], ["M9", 235.50, 193.50], ["M9", 239.50, 181.50], ["M9", 239.50, 185.50], ["M9", 239.50, 189.50], ["M9", 239.50, 193.50], ["M9", 243.50, 181.50], ["M9", 243.50, 185.50], ["M9", 243.50, 189.50], ["M9", 243.50, 193.50], ["M9", 281.50, 181.50], ["M9", 281.50, 185.50], ["M9", 281.50, 189.50], ["M9", 281.50, 193.50], ["M9", 285.50, 181.50], ["M9", 285.50, 185.50], ["M9", 285.50, 189.50], ["M9", 285.50, 193.50], ["M9", 289.50, 181.50], ["M9", 289.50, 185.50], ["M9", 289.50, 189.50], ["M9", 289.50, 193.50], ["M9", 293.50, 181.50], ["M9", 293.50, 185.50], ["M9", 293.50, 189.50], ["M9", 293.50, 193.50], ["M9", 331.50, 181.50], ["M9", 331.50, 185.50], ["M9", 331.50, 189.50], ["M9", 331.50, 193.50], ["M9", 335.50, 181.50], ["M9", 335.50, 185.50], ["M9", 335.50, 189.50], ["M9", 335.50, 193.50], ["M9", 339.50, 181.50], ["M9", 339.50, 185.50], ["M9", 339.50, 189.50], ["M9", 339.50, 193.50], ["M9", 343.50, 181.50], ["M9", 343.50, 185.50], ["M9", 343.50, 189.50], ["M9", 343.50, 193.50], ["M9", 381.50, 181.50], ["M9", 381.50, 185.50], ["M9", 381.50, 189.50], ["M9", 381.50, 193.50], ["M9", 385.50, 181.50], ["M9", 385.50, 185.50], ["M9", 385.50, 189.50], ["M9", 385.50, 193.50], ["M9", 389.50, 181.50], ["M9", 389.50, 185.50], ["M9", 389.50, 189.50], ["M9", 389.50, 193.50], ["M9", 393.50, 181.50], ["M9", 393.50, 185.50], ["M9", 393.50, 189.50], ["M9", 393.50, 193.50], ["M9", 431.50, 181.50], ["M9", 431.50, 185.50], ["M9", 431.50, 189.50], ["M9", 431.50, 193.50], ["M9", 435.50, 181.50], ["M9", 435.50, 185.50], ["M9", 435.50, 189.50], ["M9", 435.50, 193.50], ["M9", 439.50, 181.50], ["M9", 439.50, 185.50], ["M9", 439.50, 189.50], ["M9", 439.50, 193.50], ["M9", 443.50, 181.50], ["M9", 443.50, 185.50], ["M9", 443.50, 189.50], ["M9", 443.50, 193.50], ["M9", 481.50, 181.50], ["M9", 481.50, 185.50], ["M9", 481.50, 189.50], ["M9", 481.50, 193.50], ["M9", 485.50, 181.50], ["M9", 485.50, 185.50], ["M9", 485.50, 189.50], ["M9", 485.50, 193.50], ["M9", 489.50, 181.50], ["M9", 489.50, 185.50], ["M9", 489.50, 189.50], ["M9", 489.50, 193.50], ["M9", 493.50, 181.50], ["M9", 493.50, 185.50], ["M9", 493.50, 189.50], ["M9", 493.50, 193.50], ["M9", 31.50, 231.50], ["M9", 31.50, 235.50], ["M9", 31.50, 239.50], ["M9", 31.50, 243.50], ["M9", 35.50, 231.50], ["M9", 35.50, 235.50], ["M9", 35.50, 239.50], ["M9", 35.50, 243.50], ["M9", 39.50, 231.50], ["M9", 39.50, 235.50], ["M9", 39.50, 239.50], ["M9", 39.50, 243.50], ["M9", 43.50, 231.50], ["M9", 43.50, 235.50], ["M9", 43.50, 239.50], ["M9", 43.50, 243.50], ["M9", 81.50, 231.50], ["M9", 81.50, 235.50], ["M9", 81.50, 239.50], ["M9", 81.50, 243.50], ["M9", 85.50, 231.50], ["M9", 85.50, 235.50], ["M9", 85.50, 239.50], ["M9", 85.50, 243.50], ["M9", 89.50, 231.50], ["M9", 89.50, 235.50], ["M9", 89.50, 239.50], ["M9", 89.50, 243.50], ["M9", 93.50, 231.50], ["M9", 93.50, 235.50], ["M9", 93.50, 239.50], ["M9", 93.50, 243.50], ["M9", 131.50, 231.50], ["M9", 131.50, 235.50], ["M9", 131.50, 239.50], ["M9", 131.50, 243.50], ["M9", 135.50, 231.50], ["M9", 135.50, 235.50], ["M9", 135.50, 239.50], ["M9", 135.50, 243.50], ["M9", 139.50, 231.50], ["M9", 139.50, 235.50], ["M9", 139.50, 239.50], ["M9", 139.50, 243.50], ["M9", 143.50, 231.50], ["M9", 143.50, 235.50], ["M9", 143.50, 239.50], ["M9", 143.50, 243.50], ["M9", 181.50, 231.50], ["M9", 181.50, 235.50], ["M9", 181.50, 239.50], ["M9", 181.50, 243.50], ["M9", 185.50, 231.50], ["M9", 185.50, 235.50], ["M9", 185.50, 239.50], ["M9", 185.50, 243.50], ["M9", 189.50, 231.50], ["M9", 189.50, 235.50], ["M9", 189.50, 239.50], ["M9", 189.50, 243.50], ["M9", 193.50, 231.50], ["M9", 193.50, 235.50], ["M9", 193.50, 239.50], ["M9", 193.50, 243.50], ["M9", 231.50, 231.50], ["M9", 231.50, 235.50], ["M9", 231.50, 239.50], ["M9", 231.50, 243.50], ["M9", 235.50, 231.50], ["M9", 235.50, 235.50], ["M9", 235.50, 239.50], ["M9", 235.50, 243.50], ["M9", 239.50, 231.50], ["M9", 239.50, 235.50], ["M9", 239.50, 239.50], ["M9", 239.50, 243.50], ["M9", 243.50, 231.50], ["M9", 243.50, 235.50], ["M9", 243.50, 239.50], ["M9", 243.50, 243.50], ["M9", 281.50, 231.50], ["M9", 281.50, 235.50], ["M9", 281.50, 239.50], ["M9", 281.50, 243.50], ["M9", 285.50, 231.50], ["M9", 285.50, 235.50], ["M9", 285.50, 239.50], ["M9", 285.50, 243.50], ["M9", 289.50, 231.50], ["M9", 289.50, 235.50], ["M9", 289.50, 239.50], ["M9", 289.50, 243.50], ["M9", 293.50, 231.50], ["M9", 293.50, 235.50], ["M9", 293.50, 239.50], ["M9", 293.50, 243.50], ["M9", 331.50, 231.50], ["M9", 331.50, 235.50], ["M9", 331.50, 239.50], ["M9", 331.50, 243.50], ["M9", 335.50, 231.50], ["M9", 335.50, 235.50], ["M9", 335.50, 239.50], ["M9", 335.50, 243.50], ["M9", 339.50, 231.50], ["M9", 339.50, 235.50], ["M9", 339.50, 239.50], ["M9", 339.50, 243.50], ["M9", 343.50, 231.50], ["M9", 343.50, 235.50], ["M9", 343.50, 239.50], ["M9", 343.50, 243.50], ["M9", 381.50, 231.50], ["M9", 381.50, 235.50], ["M9", 381.50, 239.50], ["M9", 381.50, 243.50], ["M9", 385.50, 231.50], ["M9", 385.50, 235.50], ["M9", 385.50, 239.50], ["M9", 385.50, 243.50], ["M9", 389.50, 231.50], ["M9", 389.50, 235.50], ["M9", 389.50, 239.50], ["M9", 389.50, 243.50], ["M9", 393.50, 231.50], ["M9", 393.50, 235.50], ["M9", 393.50, 239.50], ["M9", 393.50, 243.50], ["M9", 431.50, 231.50], ["M9", 431.50, 235.50], ["M9", 431.50, 239.50], ["M9", 431.50, 243.50], ["M9", 435.50, 231.50], ["M9", 435.50, 235.50], ["M9", 435.50, 239.50], ["M9", 435.50, 243.50], ["M9", 439.50, 231.50], ["M9", 439.50, 235.50], ["M9", 439.50, 239.50], ["M9", 439.50, 243.50], ["M9", 443.50, 231.50], ["M9", 443.50, 235.50], ["M9", 443.50, 239.50], ["M9", 443.50, 243.50], ["M9", 481.50, 231.50], ["M9", 481.50, 235.50], ["M9", 481.50, 239.50], ["M9", 481.50, 243.50], ["M9", 485.50, 231.50], ["M9", 485.50, 235.50], ["M9", 485.50, 239.50], ["M9", 485.50, 243.50], ["M9", 489.50, 231.50], ["M9", 489.50, 235.50], ["M9", 489.50, 239.50], ["M9", 489.50, 243.50], ["M9", 493.50, 231.50], ["M9", 493.50, 235.50], ["M9", 493.50, 239.50], ["M9", 493.50, 243.50]]
