[power]
sources.VDD = [
  ["M9", 36.500, 19.000],
  ["M9", 36.500, 23.000],
  ["M9", 36.500, 27.000],
  ["M9", 36.500, 31.000],
  ["M9", 86.500, 19.000],
  ["M9", 86.500, 23.000],
  ["M9", 86.500, 27.000],
  ["M9", 86.500, 31.000],
  ["M9", 136.500, 19.000],
  ["M9", 136.500, 23.000],
  ["M9", 136.500, 27.000],
  ["M9", 136.500, 31.000],
  ["M9", 186.500, 19.000],
  ["M9", 186.500, 23.000],
  ["M9", 186.500, 27.000],
  ["M9", 186.500, 31.000],
  ["M9", 236.500, 19.000],
  ["M9", 236.500, 23.000],
  ["M9", 236.500, 27.000],
  ["M9", 236.500, 31.000],
  ["M9", 286.500, 19.000],
  ["M9", 286.500, 23.000],
  ["M9", 286.500, 27.000],
  ["M9", 286.500, 31.000],
  ["M9", 336.500, 19.000],
  ["M9", 336.500, 23.000],
  ["M9", 336.500, 27.000],
  ["M9", 336.500, 31.000],
  ["M9", 386.500, 19.000],
  ["M9", 386.500, 23.000],
  ["M9", 386.500, 27.000],
  ["M9", 386.500, 31.000],
  ["M9", 36.500, 69.000],
  ["M9", 36.500, 73.000],
  ["M9", 36.500, 77.000],
  ["M9", 36.500, 81.000],
  ["M9", 86.500, 69.000],
  ["M9", 86.500, 73.000],
  ["M9", 86.500, 77.000],
  ["M9", 86.500, 81.000],
  ["M9", 136.500, 69.000],
  ["M9", 136.500, 73.000],
  ["M9", 136.500, 77.000],
  ["M9", 136.500, 81.000],
  ["M9", 186.500, 69.000],
  ["M9", 186.500, 73.000],
  ["M9", 186.500, 77.000],
  ["M9", 186.500, 81.000],
  ["M9", 236.500, 69.000],
  ["M9", 236.500, 73.000],
  ["M9", 236.500, 77.000],
  ["M9", 236.500, 81.000],
  ["M9", 286.500, 69.000],
  ["M9", 286.500, 73.000],
  ["M9", 286.500, 77.000],
  ["M9", 286.500, 81.000],
  ["M9", 336.500, 69.000],
  ["M9", 336.500, 73.000],
  ["M9", 336.500, 77.000],
  ["M9", 336.500, 81.000],
  ["M9", 386.500, 69.000],
  ["M9", 386.500, 73.000],
  ["M9", 386.500, 77.000],
  ["M9", 386.500, 81.000],
  ["M9", 36.500, 119.000],
  ["M9", 36.500, 123.000],
  ["M9", 36.500, 127.000],
  ["M9", 36.500, 131.000],
  ["M9", 86.500, 119.000],
  ["M9", 86.500, 123.000],
  ["M9", 86.500, 127.000],
  ["M9", 86.500, 131.000],
  ["M9", 136.500, 119.000],
  ["M9", 136.500, 123.000],
  ["M9", 136.500, 127.000],
  ["M9", 136.500, 131.000],
  ["M9", 186.500, 119.000],
  ["M9", 186.500, 123.000],
  ["M9", 186.500, 127.000],
  ["M9", 186.500, 131.000],
  ["M9", 236.500, 119.000],
  ["M9", 236.500, 123.000],
  ["M9", 236.500, 127.000],
  ["M9", 236.500, 131.000],
  ["M9", 286.500, 119.000],
  ["M9", 286.500, 123.000],
  ["M9", 286.500, 127.000],
  ["M9", 286.500, 131.000],
  ["M9", 336.500, 119.000],
  ["M9", 336.500, 123.000],
  ["M9", 336.500, 127.000],
  ["M9", 336.500, 131.000],
  ["M9", 386.500, 119.000],
  ["M9", 386.500, 123.000],
  ["M9", 386.500, 127.000],
  ["M9", 386.500, 131.000],
  ["M9", 36.500, 169.000],
  ["M9", 36.500, 173.000],
  ["M9", 36.500, 177.000],
  ["M9", 36.500, 181.000],
  ["M9", 86.500, 169.000],
  ["M9", 86.500, 173.000],
  ["M9", 86.500, 177.000],
  ["M9", 86.500, 181.000],
  ["M9", 136.500, 169.000],
  ["M9", 136.500, 173.000],
  ["M9", 136.500, 177.000],
  ["M9", 136.500, 181.000],
  ["M9", 186.500, 169.000],
  ["M9", 186.500, 173.000],
  ["M9", 186.500, 177.000],
  ["M9", 186.500, 181.000],
  ["M9", 236.500, 169.000],
  ["M9", 236.500, 173.000],
  ["M9", 236.500, 177.000],
  ["M9", 236.500, 181.000],
  ["M9", 286.500, 169.000],
  ["M9", 286.500, 173.000],
  ["M9", 286.500, 177.000],
  ["M9", 286.500, 181.000],
  ["M9", 336.500, 169.000],
  ["M9", 336.500, 173.000],
  ["M9", 336.500, 177.000],
  ["M9", 336.500, 181.000],
  ["M9", 386.500, 169.000],
  ["M9", 386.500, 173.000],
  ["M9", 386.500, 177.000],
  ["M9", 386.500, 181.000],
  ["M9", 36.500, 219.000],
  ["M9", 36.500, 223.000],
  ["M9", 36.500, 227.000],
  ["M9", 36.500, 231.000],
  ["M9", 86.500, 219.000],
  ["M9", 86.500, 223.000],
  ["M9", 86.500, 227.000],
  ["M9", 86.500, 231.000],
  ["M9", 136.500, 219.000],
  ["M9", 136.500, 223.000],
  ["M9", 136.500, 227.000],
  ["M9", 136.500, 231.000],
  ["M9", 186.500, 219.000],
  ["M9", 186.500, 223.000],
  ["M9", 186.500, 227.000],
  ["M9", 186.500, 231.000],
  ["M9", 236.500, 219.000],
  ["M9", 236.500, 223.000],
  ["M9", 236.500, 227.000],
  ["M9", 236.500, 231.000],
  ["M9", 286.500, 219.000],
  ["M9", 286.500, 223.000],
  ["M9", 286.500, 227.000],
  ["M9", 286.500, 231.000],
  ["M9", 336.500, 219.000],
  ["M9", 336.500, 223.000],
  ["M9", 336.500, 227.000],
  ["M9", 336.500, 231.000],
  ["M9", 386.500, 219.000],
  ["M9", 386.500, 223.000],
  ["M9", 386.500, 227.000],
  ["M9", 386.500, 231.000],
  ["M9", 36.500, 269.000],
  ["M9", 36.500, 273.000],
  ["M9", 36.500, 277.000],
  ["M9", 36.500, 281.000],
  ["M9", 86.500, 269.000],
  ["M9", 86.500, 273.000],
  ["M9", 86.500, 277.000],
  ["M9", 86.500, 281.000],
  ["M9", 136.500, 269.000],
  ["M9", 136.500, 273.000],
  ["M9", 136.500, 277.000],
  ["M9", 136.500, 281.000],
  ["M9", 186.500, 269.000],
  ["M9", 186.500, 273.000],
  ["M9", 186.500, 277.000],
  ["M9", 186.500, 281.000],
  ["M9", 236.500, 269.000],
  ["M9", 236.500, 273.000],
  ["M9", 236.500, 277.000],
  ["M9", 236.500, 281.000],
  ["M9", 286.500, 269.000],
  ["M9", 286.500, 273.000],
  ["M9", 286.500, 277.000],
  ["M9", 286.500, 281.000],
  ["M9", 336.500, 269.000],
  ["M9", 336.500, 273.000],
  ["M9", 336.500, 277.000],
  ["M9", 336.500, 281.000],
  ["M9", 386.500, 269.000],
  ["M9", 386.500, 273.000],
  ["M9", 386.500, 277.000],
  ["M9", 386.500, 281.000],
]
sources.VSS = [
  ["M9", 11.500, 44.000],
  ["M9", 11.500, 48.000],
  ["M9", 11.500, 52.000],
  ["M9", 11.500, 56.000],
  ["M9", 61.500, 44.000],
  ["M9", 61.500, 48.000],
  ["M9", 61.500, 52.000],
  ["M9", 61.500, 56.000],
  ["M9", 111.500, 44.000],
  ["M9", 111.500, 48.000],
  ["M9", 111.500, 52.000],
  ["M9", 111.500, 56.000],
  ["M9", 161.500, 44.000],
  ["M9", 161.500, 48.000],
  ["M9", 161.500, 52.000],
  ["M9", 161.500, 56.000],
  ["M9", 211.500, 44.000],
  ["M9", 211.500, 48.000],
  ["M9", 211.500, 52.000],
  ["M9", 211.500, 56.000],
  ["M9", 261.500, 44.000],
  ["M9", 261.500, 48.000],
  ["M9", 261.500, 52.000],
  ["M9", 261.500, 56.000],
  ["M9", 311.500, 44.000],
  ["M9", 311.500, 48.000],
  ["M9", 311.500, 52.000],
  ["M9", 311.500, 56.000],
  ["M9", 361.500, 44.000],
  ["M9", 361.500, 48.000],
  ["M9", 361.500, 52.000],
  ["M9", 361.500, 56.000],
  ["M9", 11.500, 94.000],
  ["M9", 11.500, 98.000],
  ["M9", 11.500, 102.000],
  ["M9", 11.500, 106.000],
  ["M9", 61.500, 94.000],
  ["M9", 61.500, 98.000],
  ["M9", 61.500, 102.000],
  ["M9", 61.500, 106.000],
  ["M9", 111.500, 94.000],
  ["M9", 111.500, 98.000],
  ["M9", 111.500, 102.000],
  ["M9", 111.500, 106.000],
  ["M9", 161.500, 94.000],
  ["M9", 161.500, 98.000],
  ["M9", 161.500, 102.000],
  ["M9", 161.500, 106.000],
  ["M9", 211.500, 94.000],
  ["M9", 211.500, 98.000],
  ["M9", 211.500, 102.000],
  ["M9", 211.500, 106.000],
  ["M9", 261.500, 94.000],
  ["M9", 261.500, 98.000],
  ["M9", 261.500, 102.000],
  ["M9", 261.500, 106.000],
  ["M9", 311.500, 94.000],
  ["M9", 311.500, 98.000],
  ["M9", 311.500, 102.000],
  ["M9", 311.500, 106.000],
  ["M9", 361.500, 94.000],
  ["M9", 361.500, 98.000],
  ["M9", 361.500, 102.000],
  ["M9", 361.500, 106.000],
  ["M9", 11.500, 144.000],
  ["M9", 11.500, 148.000],
  ["M9", 11.500, 152.000],
  ["M9", 11.500, 156.000],
  ["M9", 61.500, 144.000],
  ["M9", 61.500, 148.000],
  ["M9", 61.500, 152.000],
  ["M9", 61.500, 156.000],
  ["M9", 111.500, 144.000],
  ["M9", 111.500, 148.000],
  ["M9", 111.500, 152.000],
  ["M9", 111.500, 156.000],
  ["M9", 161.500, 144.000],
  ["M9", 161.500, 148.000],
  ["M9", 161.500, 152.000],
  ["M9", 161.500, 156.000],
  ["M9", 211.500, 144.000],
  ["M9", 211.500, 148.000],
  ["M9", 211.500, 152.000],
  ["M9", 211.500, 156.000],
  ["M9", 261.500, 144.000],
  ["M9", 261.500, 148.000],
  ["M9", 261.500, 152.000],
  ["M9", 261.500, 156.000],
  ["M9", 311.500, 144.000],
  ["M9", 311.500, 148.000],
  ["M9", 311.500, 152.000],
  ["M9", 311.500, 156.000],
  ["M9", 361.500, 144.000],
  ["M9", 361.500, 148.000],
  ["M9", 361.500, 152.000],
  ["M9", 361.500, 156.000],
  ["M9", 11.500, 194.000],
  ["M9", 11.500, 198.000],
  ["M9", 11.500, 202.000],
  ["M9", 11.500, 206.000],
  ["M9", 61.500, 194.000],
  ["M9", 61.500, 198.000],
  ["M9", 61.500, 202.000],
  ["M9", 61.500, 206.000],
  ["M9", 111.500, 194.000],
  ["M9", 111.500, 198.000],
  ["M9", 111.500, 202.000],
  ["M9", 111.500, 206.000],
  ["M9", 161.500, 194.000],
  ["M9", 161.500, 198.000],
  ["M9", 161.500, 202.000],
  ["M9", 161.500, 206.000],
  ["M9", 211.500, 194.000],
  ["M9", 211.500, 198.000],
  ["M9", 211.500, 202.000],
  ["M9", 211.500, 206.000],
  ["M9", 261.500, 194.000],
  ["M9", 261.500, 198.000],
  ["M9", 261.500, 202.000],
  ["M9", 261.500, 206.000],
  ["M9", 311.500, 194.000],
  ["M9", 311.500, 198.000],
  ["M9", 311.500, 202.000],
  ["M9", 311.500, 206.000],
  ["M9", 361.500, 194.000],
  ["M9", 361.500, 198.000],
  ["M9", 361.500, 202.000],
  ["M9", 361.500, 206.000],
  ["M9", 11.500, 244.000],
  ["M9", 11.500, 248.000],
  ["M9", 11.500, 252.000],
  ["M9", 11.500, 256.000],
  ["M9", 61.500, 244.000],
  ["M9", 61.500, 248.000],
  ["M9", 61.500, 252.000],
  ["M9", 61.500, 256.000],
  ["M9", 111.500, 244.000],
  ["M9", 111.500, 248.000],
  ["M9", 111.500, 252.000],
  ["M9", 111.500, 256.000],
  ["M9", 161.500, 244.000],
  ["M9", 161.500, 248.000],
  ["M9", 161.500, 252.000],
  ["M9", 161.500, 256.000],
  ["M9", 211.500, 244.000],
  ["M9", 211.500, 248.000],
  ["M9", 211.500, 252.000],
  ["M9", 211.500, 256.000],
  ["M9", 261.500, 244.000],
  ["M9", 261.500, 248.000],
  ["M9", 261.500, 252.000],
  ["M9", 261.500, 256.000],
  ["M9", 311.500, 244.000],
  ["M9", 311.500, 248.000],
  ["M9", 311.500, 252.000],
  ["M9", 311.500, 256.000],
  ["M9", 361.500, 244.000],
  ["M9", 361.500, 248.000],
  ["M9", 361.500, 252.000],
  ["M9", 361.500, 256.000],
]
