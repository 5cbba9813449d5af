# Bump feed points of the top's grid, written by flow/top/pdn.tcl
[power]
sources.VDD = [["M9", 18.75, 21.00], ["M9", 18.75, 29.00], ["M9", 31.25, 21.00], ["M9", 31.25, 29.00], ["M9", 68.75, 21.00], ["M9", 68.75, 29.00], ["M9", 81.25, 21.00], ["M9", 81.25, 29.00], ["M9", 118.75, 21.00], ["M9", 118.75, 29.00], ["M9", 131.25, 21.00], ["M9", 131.25, 29.00], ["M9", 168.75, 21.00], ["M9", 168.75, 29.00], ["M9", 181.25, 21.00], ["M9", 181.25, 29.00], ["M9", 218.75, 21.00], ["M9", 218.75, 29.00], ["M9", 231.25, 21.00], ["M9", 231.25, 29.00], ["M9", 268.75, 21.00], ["M9", 268.75, 29.00], ["M9", 281.25, 21.00], ["M9", 281.25, 29.00], ["M9", 318.75, 21.00], ["M9", 318.75, 29.00], ["M9", 331.25, 21.00], ["M9", 331.25, 29.00], ["M9", 368.75, 21.00], ["M9", 368.75, 29.00], ["M9", 381.25, 21.00], ["M9", 381.25, 29.00], ["M9", 418.75, 21.00], ["M9", 418.75, 29.00], ["M9", 431.25, 21.00], ["M9", 431.25, 29.00], ["M9", 468.75, 21.00], ["M9", 468.75, 29.00], ["M9", 481.25, 21.00], ["M9", 481.25, 29.00], ["M9", 18.75, 71.00], ["M9", 18.75, 79.00], ["M9", 31.25, 71.00], ["M9", 31.25, 79.00], ["M9", 68.75, 71.00], ["M9", 68.75, 79.00], ["M9", 81.25, 71.00], ["M9", 81.25, 79.00], ["M9", 118.75, 71.00], ["M9", 118.75, 79.00], ["M9", 131.25, 71.00], ["M9", 131.25, 79.00], ["M9", 168.75, 71.00], ["M9", 168.75, 79.00], ["M9", 181.25, 71.00], ["M9", 181.25, 79.00], ["M9", 218.75, 71.00], ["M9", 218.75, 79.00], ["M9", 231.25, 71.00], ["M9", 231.25, 79.00], ["M9", 268.75, 71.00], ["M9", 268.75, 79.00], ["M9", 281.25, 71.00], ["M9", 281.25, 79.00], ["M9", 318.75, 71.00], ["M9", 318.75, 79.00], ["M9", 331.25, 71.00], ["M9", 331.25, 79.00], ["M9", 368.75, 71.00], ["M9", 368.75, 79.00], ["M9", 381.25, 71.00], ["M9", 381.25, 79.00], ["M9", 418.75, 71.00], ["M9", 418.75, 79.00], ["M9", 431.25, 71.00], ["M9", 431.25, 79.00], ["M9", 468.75, 71.00], ["M9", 468.75, 79.00], ["M9", 481.25, 71.00], ["M9", 481.25, 79.00], ["M9", 18.75, 121.00], ["M9", 18.75, 129.00], ["M9", 31.25, 121.00], ["M9", 31.25, 129.00], ["M9", 68.75, 121.00], ["M9", 68.75, 129.00], ["M9", 81.25, 121.00], ["M9", 81.25, 129.00], ["M9", 118.75, 121.00], ["M9", 118.75, 129.00], ["M9", 131.25, 121.00], ["M9", 131.25, 129.00], ["M9", 168.75, 121.00], ["M9", 168.75, 129.00], ["M9", 181.25, 121.00], ["M9", 181.25, 129.00], ["M9", 218.75, 121.00], ["M9", 218.75, 129.00], ["M9", 231.25, 121.00], ["M9", 231.25, 129.00], ["M9", 268.75, 121.00], ["M9", 268.75, 129.00], ["M9", 281.25, 121.00], ["M9", 281.25, 129.00], ["M9", 318.75, 121.00], ["M9", 318.75, 129.00], ["M9", 331.25, 121.00], ["M9", 331.25, 129.00], ["M9", 368.75, 121.00], ["M9", 368.75, 129.00], ["M9", 381.25, 121.00], ["M9", 381.25, 129.00], ["M9", 418.75, 121.00], ["M9", 418.75, 129.00], ["M9", 431.25, 121.00], ["M9", 431.25, 129.00], ["M9", 468.75, 121.00], ["M9", 468.75, 129.00], ["M9", 481.25, 121.00], ["M9", 481.25, 129.00], ["M9", 18.75, 171.00], ["M9", 18.75, 179.00], ["M9", 31.25, 171.00], ["M9", 31.25, 179.00], ["M9", 68.75, 171.00], ["M9", 68.75, 179.00], ["M9", 81.25, 171.00], ["M9", 81.25, 179.00], ["M9", 118.75, 171.00], ["M9", 118.75, 179.00], ["M9", 131.25, 171.00], ["M9", 131.25, 179.00], ["M9", 168.75, 171.00], ["M9", 168.75, 179.00], ["M9", 181.25, 171.00], ["M9", 181.25, 179.00], ["M9", 218.75, 171.00], ["M9", 218.75, 179.00], ["M9", 231.25, 171.00], ["M9", 231.25, 179.00], ["M9", 268.75, 171.00], ["M9", 268.75, 179.00], ["M9", 281.25, 171.00], ["M9", 281.25, 179.00], ["M9", 318.75, 171.00], ["M9", 318.75, 179.00], ["M9", 331.25, 171.00], ["M9", 331.25, 179.00], ["M9", 368.75, 171.00], ["M9", 368.75, 179.00], ["M9", 381.25, 171.00], ["M9", 381.25, 179.00], ["M9", 418.75, 171.00], ["M9", 418.75, 179.00], ["M9", 431.25, 171.00], ["M9", 431.25, 179.00], ["M9", 468.75, 171.00], ["M9", 468.75, 179.00], ["M9", 481.25, 171.00], ["M9", 481.25, 179.00], ["M9", 18.75, 221.00], ["M9", 18.75, 229.00], ["M9", 31.25, 221.00], ["M9", 31.25, 229.00], ["M9", 68.75, 221.00], ["M9", 68.75, 229.00], ["M9", 81.25, 221.00], ["M9", 81.25, 229.00], ["M9", 118.75, 221.00], ["M9", 118.75, 229.00], ["M9", 131.25, 221.00], ["M9", 131.25, 229.00], ["M9", 168.75, 221.00], ["M9", 168.75, 229.00], ["M9", 181.25, 221.00], ["M9", 181.25, 229.00], ["M9", 218.75, 221.00], ["M9", 218.75, 229.00], ["M9", 231.25, 221.00], ["M9", 231.25, 229.00], ["M9", 268.75, 221.00], ["M9", 268.75, 229.00], ["M9", 281.25, 221.00], ["M9", 281.25, 229.00], ["M9", 318.75, 221.00], ["M9", 318.75, 229.00], ["M9", 331.25, 221.00], ["M9", 331.25, 229.00], ["M9", 368.75, 221.00], ["M9", 368.75, 229.00], ["M9", 381.25, 221.00], ["M9", 381.25, 229.00], ["M9", 418.75, 221.00], ["M9", 418.75, 229.00], ["M9", 431.25, 221.00], ["M9", 431.25, 229.00], ["M9", 468.75, 221.00], ["M9", 468.75, 229.00], ["M9", 481.25, 221.00], ["M9", 481.25, 229.00]]
sources.VSS = [["M9", 43.75, 46.00], ["M9", 43.75, 54.00], ["M9", 56.25, 46.00], ["M9", 56.25, 54.00], ["M9", 93.75, 46.00], ["M9", 93.75, 54.00], ["M9", 106.25, 46.00], ["M9", 106.25, 54.00], ["M9", 143.75, 46.00], ["M9", 143.75, 54.00], ["M9", 156.25, 46.00], ["M9", 156.25, 54.00], ["M9", 193.75, 46.00], ["M9", 193.75, 54.00], ["M9", 206.25, 46.00], ["M9", 206.25, 54.00], ["M9", 243.75, 46.00], ["M9", 243.75, 54.00], ["M9", 256.25, 46.00], ["M9", 256.25, 54.00], ["M9", 293.75, 46.00], ["M9", 293.75, 54.00], ["M9", 306.25, 46.00], ["M9", 306.25, 54.00], ["M9", 343.75, 46.00], ["M9", 343.75, 54.00], ["M9", 356.25, 46.00], ["M9", 356.25, 54.00], ["M9", 393.75, 46.00], ["M9", 393.75, 54.00], ["M9", 406.25, 46.00], ["M9", 406.25, 54.00], ["M9", 443.75, 46.00], ["M9", 443.75, 54.00], ["M9", 456.25, 46.00], ["M9", 456.25, 54.00], ["M9", 493.75, 46.00], ["M9", 493.75, 54.00], ["M9", 506.25, 46.00], ["M9", 506.25, 54.00], ["M9", 43.75, 96.00], ["M9", 43.75, 104.00], ["M9", 56.25, 96.00], ["M9", 56.25, 104.00], ["M9", 93.75, 96.00], ["M9", 93.75, 104.00], ["M9", 106.25, 96.00], ["M9", 106.25, 104.00], ["M9", 143.75, 96.00], ["M9", 143.75, 104.00], ["M9", 156.25, 96.00], ["M9", 156.25, 104.00], ["M9", 193.75, 96.00], ["M9", 193.75, 104.00], ["M9", 206.25, 96.00], ["M9", 206.25, 104.00], ["M9", 243.75, 96.00], ["M9", 243.75, 104.00], ["M9", 256.25, 96.00], ["M9", 256.25, 104.00], ["M9", 293.75, 96.00], ["M9", 293.75, 104.00], ["M9", 306.25, 96.00], ["M9", 306.25, 104.00], ["M9", 343.75, 96.00], ["M9", 343.75, 104.00], ["M9", 356.25, 96.00], ["M9", 356.25, 104.00], ["M9", 393.75, 96.00], ["M9", 393.75, 104.00], ["M9", 406.25, 96.00], ["M9", 406.25, 104.00], ["M9", 443.75, 96.00], ["M9", 443.75, 104.00], ["M9", 456.25, 96.00], ["M9", 456.25, 104.00], ["M9", 493.75, 96.00], ["M9", 493.75, 104.00], ["M9", 506.25, 96.00], ["M9", 506.25, 104.00], ["M9", 43.75, 146.00], ["M9", 43.75, 154.00], ["M9", 56.25, 146.00], ["M9", 56.25, 154.00], ["M9", 93.75, 146.00], ["M9", 93.75, 154.00], ["M9", 106.25, 146.00], ["M9", 106.25, 154.00], ["M9", 143.75, 146.00], ["M9", 143.75, 154.00], ["M9", 156.25, 146.00], ["M9", 156.25, 154.00], ["M9", 193.75, 146.00], ["M9", 193.75, 154.00], ["M9", 206.25, 146.00], ["M9", 206.25, 154.00], ["M9", 243.75, 146.00], ["M9", 243.75, 154.00], ["M9", 256.25, 146.00], ["M9", 256.25, 154.00], ["M9", 293.75, 146.00], ["M9", 293.75, 154.00], ["M9", 306.25, 146.00], ["M9", 306.25, 154.00], ["M9", 343.75, 146.00], ["M9", 343.75, 154.00], ["M9", 356.25, 146.00], ["M9", 356.25, 154.00], ["M9", 393.75, 146.00], ["M9", 393.75, 154.00], ["M9", 406.25, 146.00], ["M9", 406.25, 154.00], ["M9", 443.75, 146.00], ["M9", 443.75, 154.00], ["M9", 456.25, 146.00], ["M9", 456.25, 154.00], ["M9", 493.75, 146.00], ["M9", 493.75, 154.00], ["M9", 506.25, 146.00], ["M9", 506.25, 154.00], ["M9", 43.75, 196.00], ["M9", 43.75, 204.00], ["M9", 56.25, 196.00], ["M9", 56.25, 204.00], ["M9", 93.75, 196.00], ["M9", 93.75, 204.00], ["M9", 106.25, 196.00], ["M9", 106.25, 204.00], ["M9", 143.75, 196.00], ["M9", 143.75, 204.00], ["M9", 156.25, 196.00], ["M9", 156.25, 204.00], ["M9", 193.75, 196.00], ["M9", 193.75, 204.00], ["M9", 206.25, 196.00], ["M9", 206.25, 204.00], ["M9", 243.75, 196.00], ["M9", 243.75, 204.00], ["M9", 256.25, 196.00], ["M9", 256.25, 204.00], ["M9", 293.75, 196.00], ["M9", 293.75, 204.00], ["M9", 306.25, 196.00], ["M9", 306.25, 204.00], ["M9", 343.75, 196.00], ["M9", 343.75, 204.00], ["M9", 356.25, 196.00], ["M9", 356.25, 204.00], ["M9", 393.75, 196.00], ["M9", 393.75, 204.00], ["M9", 406.25, 196.00], ["M9", 406.25, 204.00], ["M9", 443.75, 196.00], ["M9", 443.75, 204.00], ["M9", 456.25, 196.00], ["M9", 456.25, 204.00], ["M9", 493.75, 196.00], ["M9", 493.75, 204.00], ["M9", 506.25, 196.00], ["M9", 506.25, 204.00]]
