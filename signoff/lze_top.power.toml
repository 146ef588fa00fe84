# Written by flow/scripts/bump_sources.tcl: a checkerboard of VDD and VSS bumps on a 50.0 um pitch, each pad of 25.0 um fed at the crossings of its rail's M9 and M8 straps under it
[power]
sources.VDD = [["M9", 15.940, 28.540], ["M9", 15.940, 34.540], ["M9", 15.940, 40.540], ["M9", 21.340, 28.540], ["M9", 21.340, 34.540], ["M9", 21.340, 40.540], ["M9", 26.740, 28.540], ["M9", 26.740, 34.540], ["M9", 26.740, 40.540], ["M9", 32.140, 28.540], ["M9", 32.140, 34.540], ["M9", 32.140, 40.540], ["M9", 118.540, 28.540], ["M9", 118.540, 34.540], ["M9", 118.540, 40.540], ["M9", 123.940, 28.540], ["M9", 123.940, 34.540], ["M9", 123.940, 40.540], ["M9", 129.340, 28.540], ["M9", 129.340, 34.540], ["M9", 129.340, 40.540], ["M9", 134.740, 28.540], ["M9", 134.740, 34.540], ["M9", 134.740, 40.540], ["M9", 215.740, 28.540], ["M9", 215.740, 34.540], ["M9", 215.740, 40.540], ["M9", 221.140, 28.540], ["M9", 221.140, 34.540], ["M9", 221.140, 40.540], ["M9", 226.540, 28.540], ["M9", 226.540, 34.540], ["M9", 226.540, 40.540], ["M9", 231.940, 28.540], ["M9", 231.940, 34.540], ["M9", 231.940, 40.540], ["M9", 318.340, 28.540], ["M9", 318.340, 34.540], ["M9", 318.340, 40.540], ["M9", 323.740, 28.540], ["M9", 323.740, 34.540], ["M9", 323.740, 40.540], ["M9", 329.140, 28.540], ["M9", 329.140, 34.540], ["M9", 329.140, 40.540], ["M9", 334.540, 28.540], ["M9", 334.540, 34.540], ["M9", 334.540, 40.540], ["M9", 415.540, 28.540], ["M9", 415.540, 34.540], ["M9", 415.540, 40.540], ["M9", 420.940, 28.540], ["M9", 420.940, 34.540], ["M9", 420.940, 40.540], ["M9", 426.340, 28.540], ["M9", 426.340, 34.540], ["M9", 426.340, 40.540], ["M9", 431.740, 28.540], ["M9", 431.740, 34.540], ["M9", 431.740, 40.540], ["M9", 518.140, 28.540], ["M9", 518.140, 34.540], ["M9", 518.140, 40.540], ["M9", 523.540, 28.540], ["M9", 523.540, 34.540], ["M9", 523.540, 40.540], ["M9", 528.940, 28.540], ["M9", 528.940, 34.540], ["M9", 528.940, 40.540], ["M9", 534.340, 28.540], ["M9", 534.340, 34.540], ["M9", 534.340, 40.540], ["M9", 615.340, 28.540], ["M9", 615.340, 34.540], ["M9", 615.340, 40.540], ["M9", 620.740, 28.540], ["M9", 620.740, 34.540], ["M9", 620.740, 40.540], ["M9", 626.140, 28.540], ["M9", 626.140, 34.540], ["M9", 626.140, 40.540], ["M9", 631.540, 28.540], ["M9", 631.540, 34.540], ["M9", 631.540, 40.540], ["M9", 64.540, 76.540], ["M9", 64.540, 82.540], ["M9", 64.540, 88.540], ["M9", 64.540, 94.540], ["M9", 69.940, 76.540], ["M9", 69.940, 82.540], ["M9", 69.940, 88.540], ["M9", 69.940, 94.540], ["M9", 75.340, 76.540], ["M9", 75.340, 82.540], ["M9", 75.340, 88.540], ["M9", 75.340, 94.540], ["M9", 80.740, 76.540], ["M9", 80.740, 82.540], ["M9", 80.740, 88.540], ["M9", 80.740, 94.540], ["M9", 86.140, 76.540], ["M9", 86.140, 82.540], ["M9", 86.140, 88.540], ["M9", 86.140, 94.540], ["M9", 167.140, 76.540], ["M9", 167.140, 82.540], ["M9", 167.140, 88.540], ["M9", 167.140, 94.540], ["M9", 172.540, 76.540], ["M9", 172.540, 82.540], ["M9", 172.540, 88.540], ["M9", 172.540, 94.540], ["M9", 177.940, 76.540], ["M9", 177.940, 82.540], ["M9", 177.940, 88.540], ["M9", 177.940, 94.540], ["M9", 183.340, 76.540], ["M9", 183.340, 82.540], ["M9", 183.340, 88.540], ["M9", 183.340, 94.540], ["M9", 264.340, 76.540], ["M9", 264.340, 82.540], ["M9", 264.340, 88.540], ["M9", 264.340, 94.540], ["M9", 269.740, 76.540], ["M9", 269.740, 82.540], ["M9", 269.740, 88.540], ["M9", 269.740, 94.540], ["M9", 275.140, 76.540], ["M9", 275.140, 82.540], ["M9", 275.140, 88.540], ["M9", 275.140, 94.540], ["M9", 280.540, 76.540], ["M9", 280.540, 82.540], ["M9", 280.540, 88.540], ["M9", 280.540, 94.540], ["M9", 285.940, 76.540], ["M9", 285.940, 82.540], ["M9", 285.940, 88.540], ["M9", 285.940, 94.540], ["M9", 366.940, 76.540], ["M9", 366.940, 82.540], ["M9", 366.940, 88.540], ["M9", 366.940, 94.540], ["M9", 372.340, 76.540], ["M9", 372.340, 82.540], ["M9", 372.340, 88.540], ["M9", 372.340, 94.540], ["M9", 377.740, 76.540], ["M9", 377.740, 82.540], ["M9", 377.740, 88.540], ["M9", 377.740, 94.540], ["M9", 383.140, 76.540], ["M9", 383.140, 82.540], ["M9", 383.140, 88.540], ["M9", 383.140, 94.540], ["M9", 464.140, 76.540], ["M9", 464.140, 82.540], ["M9", 464.140, 88.540], ["M9", 464.140, 94.540], ["M9", 469.540, 76.540], ["M9", 469.540, 82.540], ["M9", 469.540, 88.540], ["M9", 469.540, 94.540], ["M9", 474.940, 76.540], ["M9", 474.940, 82.540], ["M9", 474.940, 88.540], ["M9", 474.940, 94.540], ["M9", 480.340, 76.540], ["M9", 480.340, 82.540], ["M9", 480.340, 88.540], ["M9", 480.340, 94.540], ["M9", 485.740, 76.540], ["M9", 485.740, 82.540], ["M9", 485.740, 88.540], ["M9", 485.740, 94.540], ["M9", 566.740, 76.540], ["M9", 566.740, 82.540], ["M9", 566.740, 88.540], ["M9", 566.740, 94.540], ["M9", 572.140, 76.540], ["M9", 572.140, 82.540], ["M9", 572.140, 88.540], ["M9", 572.140, 94.540], ["M9", 577.540, 76.540], ["M9", 577.540, 82.540], ["M9", 577.540, 88.540], ["M9", 577.540, 94.540], ["M9", 582.940, 76.540], ["M9", 582.940, 82.540], ["M9", 582.940, 88.540], ["M9", 582.940, 94.540], ["M9", 15.940, 124.540], ["M9", 15.940, 130.540], ["M9", 15.940, 136.540], ["M9", 15.940, 142.540], ["M9", 21.340, 124.540], ["M9", 21.340, 130.540], ["M9", 21.340, 136.540], ["M9", 21.340, 142.540], ["M9", 26.740, 124.540], ["M9", 26.740, 130.540], ["M9", 26.740, 136.540], ["M9", 26.740, 142.540], ["M9", 32.140, 124.540], ["M9", 32.140, 130.540], ["M9", 32.140, 136.540], ["M9", 32.140, 142.540], ["M9", 118.540, 124.540], ["M9", 118.540, 130.540], ["M9", 118.540, 136.540], ["M9", 118.540, 142.540], ["M9", 123.940, 124.540], ["M9", 123.940, 130.540], ["M9", 123.940, 136.540], ["M9", 123.940, 142.540], ["M9", 129.340, 124.540], ["M9", 129.340, 130.540], ["M9", 129.340, 136.540], ["M9", 129.340, 142.540], ["M9", 134.740, 124.540], ["M9", 134.740, 130.540], ["M9", 134.740, 136.540], ["M9", 134.740, 142.540], ["M9", 215.740, 124.540], ["M9", 215.740, 130.540], ["M9", 215.740, 136.540], ["M9", 215.740, 142.540], ["M9", 221.140, 124.540], ["M9", 221.140, 130.540], ["M9", 221.140, 136.540], ["M9", 221.140, 142.540], ["M9", 226.540, 124.540], ["M9", 226.540, 130.540], ["M9", 226.540, 136.540], ["M9", 226.540, 142.540], ["M9", 231.940, 124.540], ["M9", 231.940, 130.540], ["M9", 231.940, 136.540], ["M9", 231.940, 142.540], ["M9", 318.340, 124.540], ["M9", 318.340, 130.540], ["M9", 318.340, 136.540], ["M9", 318.340, 142.540], ["M9", 323.740, 124.540], ["M9", 323.740, 130.540], ["M9", 323.740, 136.540], ["M9", 323.740, 142.540], ["M9", 329.140, 124.540], ["M9", 329.140, 130.540], ["M9", 329.140, 136.540], ["M9", 329.140, 142.540], ["M9", 334.540, 124.540], ["M9", 334.540, 130.540], ["M9", 334.540, 136.540], ["M9", 334.540, 142.540], ["M9", 415.540, 124.540], ["M9", 415.540, 130.540], ["M9", 415.540, 136.540], ["M9", 415.540, 142.540], ["M9", 420.940, 124.540], ["M9", 420.940, 130.540], ["M9", 420.940, 136.540], ["M9", 420.940, 142.540], ["M9", 426.340, 124.540], ["M9", 426.340, 130.540], ["M9", 426.340, 136.540], ["M9", 426.340, 142.540], ["M9", 431.740, 124.540], ["M9", 431.740, 130.540], ["M9", 431.740, 136.540], ["M9", 431.740, 142.540], ["M9", 518.140, 124.540], ["M9", 518.140, 130.540], ["M9", 518.140, 136.540], ["M9", 518.140, 142.540], ["M9", 523.540, 124.540], ["M9", 523.540, 130.540], ["M9", 523.540, 136.540], ["M9", 523.540, 142.540], ["M9", 528.940, 124.540], ["M9", 528.940, 130.540], ["M9", 528.940, 136.540], ["M9", 528.940, 142.540], ["M9", 534.340, 124.540], ["M9", 534.340, 130.540], ["M9", 534.340, 136.540], ["M9", 534.340, 142.540], ["M9", 615.340, 124.540], ["M9", 615.340, 130.540], ["M9", 615.340, 136.540], ["M9", 615.340, 142.540], ["M9", 620.740, 124.540], ["M9", 620.740, 130.540], ["M9", 620.740, 136.540], ["M9", 620.740, 142.540], ["M9", 626.140, 124.540], ["M9", 626.140, 130.540], ["M9", 626.140, 136.540], ["M9", 626.140, 142.540], ["M9", 631.540, 124.540], ["M9", 631.540, 130.540], ["M9", 631.540, 136.540], ["M9", 631.540, 142.540], ["M9", 64.540, 178.540], ["M9", 64.540, 184.540], ["M9", 64.540, 190.540], ["M9", 69.940, 178.540], ["M9", 69.940, 184.540], ["M9", 69.940, 190.540], ["M9", 75.340, 178.540], ["M9", 75.340, 184.540], ["M9", 75.340, 190.540], ["M9", 80.740, 178.540], ["M9", 80.740, 184.540], ["M9", 80.740, 190.540], ["M9", 86.140, 178.540], ["M9", 86.140, 184.540], ["M9", 86.140, 190.540], ["M9", 167.140, 178.540], ["M9", 167.140, 184.540], ["M9", 167.140, 190.540], ["M9", 172.540, 178.540], ["M9", 172.540, 184.540], ["M9", 172.540, 190.540], ["M9", 177.940, 178.540], ["M9", 177.940, 184.540], ["M9", 177.940, 190.540], ["M9", 183.340, 178.540], ["M9", 183.340, 184.540], ["M9", 183.340, 190.540], ["M9", 264.340, 178.540], ["M9", 264.340, 184.540], ["M9", 264.340, 190.540], ["M9", 269.740, 178.540], ["M9", 269.740, 184.540], ["M9", 269.740, 190.540], ["M9", 275.140, 178.540], ["M9", 275.140, 184.540], ["M9", 275.140, 190.540], ["M9", 280.540, 178.540], ["M9", 280.540, 184.540], ["M9", 280.540, 190.540], ["M9", 285.940, 178.540], ["M9", 285.940, 184.540], ["M9", 285.940, 190.540], ["M9", 366.940, 178.540], ["M9", 366.940, 184.540], ["M9", 366.940, 190.540], ["M9", 372.340, 178.540], ["M9", 372.340, 184.540], ["M9", 372.340, 190.540], ["M9", 377.740, 178.540], ["M9", 377.740, 184.540], ["M9", 377.740, 190.540], ["M9", 383.140, 178.540], ["M9", 383.140, 184.540], ["M9", 383.140, 190.540], ["M9", 464.140, 178.540], ["M9", 464.140, 184.540], ["M9", 464.140, 190.540], ["M9", 469.540, 178.540], ["M9", 469.540, 184.540], ["M9", 469.540, 190.540], ["M9", 474.940, 178.540], ["M9", 474.940, 184.540], ["M9", 474.940, 190.540], ["M9", 480.340, 178.540], ["M9", 480.340, 184.540], ["M9", 480.340, 190.540], ["M9", 485.740, 178.540], ["M9", 485.740, 184.540], ["M9", 485.740, 190.540], ["M9", 566.740, 178.540], ["M9", 566.740, 184.540], ["M9", 566.740, 190.540], ["M9", 572.140, 178.540], ["M9", 572.140, 184.540], ["M9", 572.140, 190.540], ["M9", 577.540, 178.540], ["M9", 577.540, 184.540], ["M9", 577.540, 190.540], ["M9", 582.940, 178.540], ["M9", 582.940, 184.540], ["M9", 582.940, 190.540], ["M9", 15.940, 226.540], ["M9", 15.940, 232.540], ["M9", 15.940, 238.540], ["M9", 15.940, 244.540], ["M9", 21.340, 226.540], ["M9", 21.340, 232.540], ["M9", 21.340, 238.540], ["M9", 21.340, 244.540], ["M9", 26.740, 226.540], ["M9", 26.740, 232.540], ["M9", 26.740, 238.540], ["M9", 26.740, 244.540], ["M9", 32.140, 226.540], ["M9", 32.140, 232.540], ["M9", 32.140, 238.540], ["M9", 32.140, 244.540], ["M9", 118.540, 226.540], ["M9", 118.540, 232.540], ["M9", 118.540, 238.540], ["M9", 118.540, 244.540], ["M9", 123.940, 226.540], ["M9", 123.940, 232.540], ["M9", 123.940, 238.540], ["M9", 123.940, 244.540], ["M9", 129.340, 226.540], ["M9", 129.340, 232.540], ["M9", 129.340, 238.540], ["M9", 129.340, 244.540], ["M9", 134.740, 226.540], ["M9", 134.740, 232.540], ["M9", 134.740, 238.540], ["M9", 134.740, 244.540], ["M9", 215.740, 226.540], ["M9", 215.740, 232.540], ["M9", 215.740, 238.540], ["M9", 215.740, 244.540], ["M9", 221.140, 226.540], ["M9", 221.140, 232.540], ["M9", 221.140, 238.540], ["M9", 221.140, 244.540], ["M9", 226.540, 226.540], ["M9", 226.540, 232.540], ["M9", 226.540, 238.540], ["M9", 226.540, 244.540], ["M9", 231.940, 226.540], ["M9", 231.940, 232.540], ["M9", 231.940, 238.540], ["M9", 231.940, 244.540], ["M9", 318.340, 226.540], ["M9", 318.340, 232.540], ["M9", 318.340, 238.540], ["M9", 318.340, 244.540], ["M9", 323.740, 226.540], ["M9", 323.740, 232.540], ["M9", 323.740, 238.540], ["M9", 323.740, 244.540], ["M9", 329.140, 226.540], ["M9", 329.140, 232.540], ["M9", 329.140, 238.540], ["M9", 329.140, 244.540], ["M9", 334.540, 226.540], ["M9", 334.540, 232.540], ["M9", 334.540, 238.540], ["M9", 334.540, 244.540], ["M9", 415.540, 226.540], ["M9", 415.540, 232.540], ["M9", 415.540, 238.540], ["M9", 415.540, 244.540], ["M9", 420.940, 226.540], ["M9", 420.940, 232.540], ["M9", 420.940, 238.540], ["M9", 420.940, 244.540], ["M9", 426.340, 226.540], ["M9", 426.340, 232.540], ["M9", 426.340, 238.540], ["M9", 426.340, 244.540], ["M9", 431.740, 226.540], ["M9", 431.740, 232.540], ["M9", 431.740, 238.540], ["M9", 431.740, 244.540], ["M9", 518.140, 226.540], ["M9", 518.140, 232.540], ["M9", 518.140, 238.540], ["M9", 518.140, 244.540], ["M9", 523.540, 226.540], ["M9", 523.540, 232.540], ["M9", 523.540, 238.540], ["M9", 523.540, 244.540], ["M9", 528.940, 226.540], ["M9", 528.940, 232.540], ["M9", 528.940, 238.540], ["M9", 528.940, 244.540], ["M9", 534.340, 226.540], ["M9", 534.340, 232.540], ["M9", 534.340, 238.540], ["M9", 534.340, 244.540], ["M9", 615.340, 226.540], ["M9", 615.340, 232.540], ["M9", 615.340, 238.540], ["M9", 615.340, 244.540], ["M9", 620.740, 226.540], ["M9", 620.740, 232.540], ["M9", 620.740, 238.540], ["M9", 620.740, 244.540], ["M9", 626.140, 226.540], ["M9", 626.140, 232.540], ["M9", 626.140, 238.540], ["M9", 626.140, 244.540], ["M9", 631.540, 226.540], ["M9", 631.540, 232.540], ["M9", 631.540, 238.540], ["M9", 631.540, 244.540], ["M9", 64.540, 274.540], ["M9", 64.540, 280.540], ["M9", 64.540, 286.540], ["M9", 64.540, 292.540], ["M9", 69.940, 274.540], ["M9", 69.940, 280.540], ["M9", 69.940, 286.540], ["M9", 69.940, 292.540], ["M9", 75.340, 274.540], ["M9", 75.340, 280.540], ["M9", 75.340, 286.540], ["M9", 75.340, 292.540], ["M9", 80.740, 274.540], ["M9", 80.740, 280.540], ["M9", 80.740, 286.540], ["M9", 80.740, 292.540], ["M9", 86.140, 274.540], ["M9", 86.140, 280.540], ["M9", 86.140, 286.540], ["M9", 86.140, 292.540], ["M9", 167.140, 274.540], ["M9", 167.140, 280.540], ["M9", 167.140, 286.540], ["M9", 167.140, 292.540], ["M9", 172.540, 274.540], ["M9", 172.540, 280.540], ["M9", 172.540, 286.540], ["M9", 172.540, 292.540], ["M9", 177.940, 274.540], ["M9", 177.940, 280.540], ["M9", 177.940, 286.540], ["M9", 177.940, 292.540], ["M9", 183.340, 274.540], ["M9", 183.340, 280.540], ["M9", 183.340, 286.540], ["M9", 183.340, 292.540], ["M9", 264.340, 274.540], ["M9", 264.340, 280.540], ["M9", 264.340, 286.540], ["M9", 264.340, 292.540], ["M9", 269.740, 274.540], ["M9", 269.740, 280.540], ["M9", 269.740, 286.540], ["M9", 269.740, 292.540], ["M9", 275.140, 274.540], ["M9", 275.140, 280.540], ["M9", 275.140, 286.540], ["M9", 275.140, 292.540], ["M9", 280.540, 274.540], ["M9", 280.540, 280.540], ["M9", 280.540, 286.540], ["M9", 280.540, 292.540], ["M9", 285.940, 274.540], ["M9", 285.940, 280.540], ["M9", 285.940, 286.540], ["M9", 285.940, 292.540], ["M9", 366.940, 274.540], ["M9", 366.940, 280.540], ["M9", 366.940, 286.540], ["M9", 366.940, 292.540], ["M9", 372.340, 274.540], ["M9", 372.340, 280.540], ["M9", 372.340, 286.540], ["M9", 372.340, 292.540], ["M9", 377.740, 274.540], ["M9", 377.740, 280.540], ["M9", 377.740, 286.540], ["M9", 377.740, 292.540], ["M9", 383.140, 274.540], ["M9", 383.140, 280.540], ["M9", 383.140, 286.540], ["M9", 383.140, 292.540], ["M9", 15.940, 328.540], ["M9", 15.940, 334.540], ["M9", 15.940, 340.540], ["M9", 21.340, 328.540], ["M9", 21.340, 334.540], ["M9", 21.340, 340.540], ["M9", 26.740, 328.540], ["M9", 26.740, 334.540], ["M9", 26.740, 340.540], ["M9", 32.140, 328.540], ["M9", 32.140, 334.540], ["M9", 32.140, 340.540], ["M9", 118.540, 328.540], ["M9", 118.540, 334.540], ["M9", 118.540, 340.540], ["M9", 123.940, 328.540], ["M9", 123.940, 334.540], ["M9", 123.940, 340.540], ["M9", 129.340, 328.540], ["M9", 129.340, 334.540], ["M9", 129.340, 340.540], ["M9", 134.740, 328.540], ["M9", 134.740, 334.540], ["M9", 134.740, 340.540], ["M9", 215.740, 328.540], ["M9", 215.740, 334.540], ["M9", 215.740, 340.540], ["M9", 221.140, 328.540], ["M9", 221.140, 334.540], ["M9", 221.140, 340.540], ["M9", 226.540, 328.540], ["M9", 226.540, 334.540], ["M9", 226.540, 340.540], ["M9", 231.940, 328.540], ["M9", 231.940, 334.540], ["M9", 231.940, 340.540], ["M9", 318.340, 328.540], ["M9", 318.340, 334.540], ["M9", 318.340, 340.540], ["M9", 323.740, 328.540], ["M9", 323.740, 334.540], ["M9", 323.740, 340.540], ["M9", 329.140, 328.540], ["M9", 329.140, 334.540], ["M9", 329.140, 340.540], ["M9", 334.540, 328.540], ["M9", 334.540, 334.540], ["M9", 334.540, 340.540], ["M9", 64.540, 376.540], ["M9", 64.540, 382.540], ["M9", 64.540, 388.540], ["M9", 64.540, 394.540], ["M9", 69.940, 376.540], ["M9", 69.940, 382.540], ["M9", 69.940, 388.540], ["M9", 69.940, 394.540], ["M9", 75.340, 376.540], ["M9", 75.340, 382.540], ["M9", 75.340, 388.540], ["M9", 75.340, 394.540], ["M9", 80.740, 376.540], ["M9", 80.740, 382.540], ["M9", 80.740, 388.540], ["M9", 80.740, 394.540], ["M9", 86.140, 376.540], ["M9", 86.140, 382.540], ["M9", 86.140, 388.540], ["M9", 86.140, 394.540], ["M9", 167.140, 376.540], ["M9", 167.140, 382.540], ["M9", 167.140, 388.540], ["M9", 167.140, 394.540], ["M9", 172.540, 376.540], ["M9", 172.540, 382.540], ["M9", 172.540, 388.540], ["M9", 172.540, 394.540], ["M9", 177.940, 376.540], ["M9", 177.940, 382.540], ["M9", 177.940, 388.540], ["M9", 177.940, 394.540], ["M9", 183.340, 376.540], ["M9", 183.340, 382.540], ["M9", 183.340, 388.540], ["M9", 183.340, 394.540], ["M9", 264.340, 376.540], ["M9", 264.340, 382.540], ["M9", 264.340, 388.540], ["M9", 264.340, 394.540], ["M9", 269.740, 376.540], ["M9", 269.740, 382.540], ["M9", 269.740, 388.540], ["M9", 269.740, 394.540], ["M9", 275.140, 376.540], ["M9", 275.140, 382.540], ["M9", 275.140, 388.540], ["M9", 275.140, 394.540], ["M9", 280.540, 376.540], ["M9", 280.540, 382.540], ["M9", 280.540, 388.540], ["M9", 280.540, 394.540], ["M9", 285.940, 376.540], ["M9", 285.940, 382.540], ["M9", 285.940, 388.540], ["M9", 285.940, 394.540], ["M9", 366.940, 376.540], ["M9", 366.940, 382.540], ["M9", 366.940, 388.540], ["M9", 366.940, 394.540], ["M9", 372.340, 376.540], ["M9", 372.340, 382.540], ["M9", 372.340, 388.540], ["M9", 372.340, 394.540], ["M9", 377.740, 376.540], ["M9", 377.740, 382.540], ["M9", 377.740, 388.540], ["M9", 377.740, 394.540], ["M9", 383.140, 376.540], ["M9", 383.140, 382.540], ["M9", 383.140, 388.540], ["M9", 383.140, 394.540]]
sources.VSS = [["M9", 67.340, 25.540], ["M9", 67.340, 31.540], ["M9", 67.340, 37.540], ["M9", 67.340, 43.540], ["M9", 72.740, 25.540], ["M9", 72.740, 31.540], ["M9", 72.740, 37.540], ["M9", 72.740, 43.540], ["M9", 78.140, 25.540], ["M9", 78.140, 31.540], ["M9", 78.140, 37.540], ["M9", 78.140, 43.540], ["M9", 83.540, 25.540], ["M9", 83.540, 31.540], ["M9", 83.540, 37.540], ["M9", 83.540, 43.540], ["M9", 164.540, 25.540], ["M9", 164.540, 31.540], ["M9", 164.540, 37.540], ["M9", 164.540, 43.540], ["M9", 169.940, 25.540], ["M9", 169.940, 31.540], ["M9", 169.940, 37.540], ["M9", 169.940, 43.540], ["M9", 175.340, 25.540], ["M9", 175.340, 31.540], ["M9", 175.340, 37.540], ["M9", 175.340, 43.540], ["M9", 180.740, 25.540], ["M9", 180.740, 31.540], ["M9", 180.740, 37.540], ["M9", 180.740, 43.540], ["M9", 186.140, 25.540], ["M9", 186.140, 31.540], ["M9", 186.140, 37.540], ["M9", 186.140, 43.540], ["M9", 267.140, 25.540], ["M9", 267.140, 31.540], ["M9", 267.140, 37.540], ["M9", 267.140, 43.540], ["M9", 272.540, 25.540], ["M9", 272.540, 31.540], ["M9", 272.540, 37.540], ["M9", 272.540, 43.540], ["M9", 277.940, 25.540], ["M9", 277.940, 31.540], ["M9", 277.940, 37.540], ["M9", 277.940, 43.540], ["M9", 283.340, 25.540], ["M9", 283.340, 31.540], ["M9", 283.340, 37.540], ["M9", 283.340, 43.540], ["M9", 364.340, 25.540], ["M9", 364.340, 31.540], ["M9", 364.340, 37.540], ["M9", 364.340, 43.540], ["M9", 369.740, 25.540], ["M9", 369.740, 31.540], ["M9", 369.740, 37.540], ["M9", 369.740, 43.540], ["M9", 375.140, 25.540], ["M9", 375.140, 31.540], ["M9", 375.140, 37.540], ["M9", 375.140, 43.540], ["M9", 380.540, 25.540], ["M9", 380.540, 31.540], ["M9", 380.540, 37.540], ["M9", 380.540, 43.540], ["M9", 385.940, 25.540], ["M9", 385.940, 31.540], ["M9", 385.940, 37.540], ["M9", 385.940, 43.540], ["M9", 466.940, 25.540], ["M9", 466.940, 31.540], ["M9", 466.940, 37.540], ["M9", 466.940, 43.540], ["M9", 472.340, 25.540], ["M9", 472.340, 31.540], ["M9", 472.340, 37.540], ["M9", 472.340, 43.540], ["M9", 477.740, 25.540], ["M9", 477.740, 31.540], ["M9", 477.740, 37.540], ["M9", 477.740, 43.540], ["M9", 483.140, 25.540], ["M9", 483.140, 31.540], ["M9", 483.140, 37.540], ["M9", 483.140, 43.540], ["M9", 564.140, 25.540], ["M9", 564.140, 31.540], ["M9", 564.140, 37.540], ["M9", 564.140, 43.540], ["M9", 569.540, 25.540], ["M9", 569.540, 31.540], ["M9", 569.540, 37.540], ["M9", 569.540, 43.540], ["M9", 574.940, 25.540], ["M9", 574.940, 31.540], ["M9", 574.940, 37.540], ["M9", 574.940, 43.540], ["M9", 580.340, 25.540], ["M9", 580.340, 31.540], ["M9", 580.340, 37.540], ["M9", 580.340, 43.540], ["M9", 585.740, 25.540], ["M9", 585.740, 31.540], ["M9", 585.740, 37.540], ["M9", 585.740, 43.540], ["M9", 13.340, 73.540], ["M9", 13.340, 79.540], ["M9", 13.340, 85.540], ["M9", 13.340, 91.540], ["M9", 18.740, 73.540], ["M9", 18.740, 79.540], ["M9", 18.740, 85.540], ["M9", 18.740, 91.540], ["M9", 24.140, 73.540], ["M9", 24.140, 79.540], ["M9", 24.140, 85.540], ["M9", 24.140, 91.540], ["M9", 29.540, 73.540], ["M9", 29.540, 79.540], ["M9", 29.540, 85.540], ["M9", 29.540, 91.540], ["M9", 34.940, 73.540], ["M9", 34.940, 79.540], ["M9", 34.940, 85.540], ["M9", 34.940, 91.540], ["M9", 115.940, 73.540], ["M9", 115.940, 79.540], ["M9", 115.940, 85.540], ["M9", 115.940, 91.540], ["M9", 121.340, 73.540], ["M9", 121.340, 79.540], ["M9", 121.340, 85.540], ["M9", 121.340, 91.540], ["M9", 126.740, 73.540], ["M9", 126.740, 79.540], ["M9", 126.740, 85.540], ["M9", 126.740, 91.540], ["M9", 132.140, 73.540], ["M9", 132.140, 79.540], ["M9", 132.140, 85.540], ["M9", 132.140, 91.540], ["M9", 218.540, 73.540], ["M9", 218.540, 79.540], ["M9", 218.540, 85.540], ["M9", 218.540, 91.540], ["M9", 223.940, 73.540], ["M9", 223.940, 79.540], ["M9", 223.940, 85.540], ["M9", 223.940, 91.540], ["M9", 229.340, 73.540], ["M9", 229.340, 79.540], ["M9", 229.340, 85.540], ["M9", 229.340, 91.540], ["M9", 234.740, 73.540], ["M9", 234.740, 79.540], ["M9", 234.740, 85.540], ["M9", 234.740, 91.540], ["M9", 315.740, 73.540], ["M9", 315.740, 79.540], ["M9", 315.740, 85.540], ["M9", 315.740, 91.540], ["M9", 321.140, 73.540], ["M9", 321.140, 79.540], ["M9", 321.140, 85.540], ["M9", 321.140, 91.540], ["M9", 326.540, 73.540], ["M9", 326.540, 79.540], ["M9", 326.540, 85.540], ["M9", 326.540, 91.540], ["M9", 331.940, 73.540], ["M9", 331.940, 79.540], ["M9", 331.940, 85.540], ["M9", 331.940, 91.540], ["M9", 418.340, 73.540], ["M9", 418.340, 79.540], ["M9", 418.340, 85.540], ["M9", 418.340, 91.540], ["M9", 423.740, 73.540], ["M9", 423.740, 79.540], ["M9", 423.740, 85.540], ["M9", 423.740, 91.540], ["M9", 429.140, 73.540], ["M9", 429.140, 79.540], ["M9", 429.140, 85.540], ["M9", 429.140, 91.540], ["M9", 434.540, 73.540], ["M9", 434.540, 79.540], ["M9", 434.540, 85.540], ["M9", 434.540, 91.540], ["M9", 515.540, 73.540], ["M9", 515.540, 79.540], ["M9", 515.540, 85.540], ["M9", 515.540, 91.540], ["M9", 520.940, 73.540], ["M9", 520.940, 79.540], ["M9", 520.940, 85.540], ["M9", 520.940, 91.540], ["M9", 526.340, 73.540], ["M9", 526.340, 79.540], ["M9", 526.340, 85.540], ["M9", 526.340, 91.540], ["M9", 531.740, 73.540], ["M9", 531.740, 79.540], ["M9", 531.740, 85.540], ["M9", 531.740, 91.540], ["M9", 618.140, 73.540], ["M9", 618.140, 79.540], ["M9", 618.140, 85.540], ["M9", 618.140, 91.540], ["M9", 623.540, 73.540], ["M9", 623.540, 79.540], ["M9", 623.540, 85.540], ["M9", 623.540, 91.540], ["M9", 628.940, 73.540], ["M9", 628.940, 79.540], ["M9", 628.940, 85.540], ["M9", 628.940, 91.540], ["M9", 634.340, 73.540], ["M9", 634.340, 79.540], ["M9", 634.340, 85.540], ["M9", 634.340, 91.540], ["M9", 67.340, 127.540], ["M9", 67.340, 133.540], ["M9", 67.340, 139.540], ["M9", 67.340, 145.540], ["M9", 72.740, 127.540], ["M9", 72.740, 133.540], ["M9", 72.740, 139.540], ["M9", 72.740, 145.540], ["M9", 78.140, 127.540], ["M9", 78.140, 133.540], ["M9", 78.140, 139.540], ["M9", 78.140, 145.540], ["M9", 83.540, 127.540], ["M9", 83.540, 133.540], ["M9", 83.540, 139.540], ["M9", 83.540, 145.540], ["M9", 164.540, 127.540], ["M9", 164.540, 133.540], ["M9", 164.540, 139.540], ["M9", 164.540, 145.540], ["M9", 169.940, 127.540], ["M9", 169.940, 133.540], ["M9", 169.940, 139.540], ["M9", 169.940, 145.540], ["M9", 175.340, 127.540], ["M9", 175.340, 133.540], ["M9", 175.340, 139.540], ["M9", 175.340, 145.540], ["M9", 180.740, 127.540], ["M9", 180.740, 133.540], ["M9", 180.740, 139.540], ["M9", 180.740, 145.540], ["M9", 186.140, 127.540], ["M9", 186.140, 133.540], ["M9", 186.140, 139.540], ["M9", 186.140, 145.540], ["M9", 267.140, 127.540], ["M9", 267.140, 133.540], ["M9", 267.140, 139.540], ["M9", 267.140, 145.540], ["M9", 272.540, 127.540], ["M9", 272.540, 133.540], ["M9", 272.540, 139.540], ["M9", 272.540, 145.540], ["M9", 277.940, 127.540], ["M9", 277.940, 133.540], ["M9", 277.940, 139.540], ["M9", 277.940, 145.540], ["M9", 283.340, 127.540], ["M9", 283.340, 133.540], ["M9", 283.340, 139.540], ["M9", 283.340, 145.540], ["M9", 364.340, 127.540], ["M9", 364.340, 133.540], ["M9", 364.340, 139.540], ["M9", 364.340, 145.540], ["M9", 369.740, 127.540], ["M9", 369.740, 133.540], ["M9", 369.740, 139.540], ["M9", 369.740, 145.540], ["M9", 375.140, 127.540], ["M9", 375.140, 133.540], ["M9", 375.140, 139.540], ["M9", 375.140, 145.540], ["M9", 380.540, 127.540], ["M9", 380.540, 133.540], ["M9", 380.540, 139.540], ["M9", 380.540, 145.540], ["M9", 385.940, 127.540], ["M9", 385.940, 133.540], ["M9", 385.940, 139.540], ["M9", 385.940, 145.540], ["M9", 466.940, 127.540], ["M9", 466.940, 133.540], ["M9", 466.940, 139.540], ["M9", 466.940, 145.540], ["M9", 472.340, 127.540], ["M9", 472.340, 133.540], ["M9", 472.340, 139.540], ["M9", 472.340, 145.540], ["M9", 477.740, 127.540], ["M9", 477.740, 133.540], ["M9", 477.740, 139.540], ["M9", 477.740, 145.540], ["M9", 483.140, 127.540], ["M9", 483.140, 133.540], ["M9", 483.140, 139.540], ["M9", 483.140, 145.540], ["M9", 564.140, 127.540], ["M9", 564.140, 133.540], ["M9", 564.140, 139.540], ["M9", 564.140, 145.540], ["M9", 569.540, 127.540], ["M9", 569.540, 133.540], ["M9", 569.540, 139.540], ["M9", 569.540, 145.540], ["M9", 574.940, 127.540], ["M9", 574.940, 133.540], ["M9", 574.940, 139.540], ["M9", 574.940, 145.540], ["M9", 580.340, 127.540], ["M9", 580.340, 133.540], ["M9", 580.340, 139.540], ["M9", 580.340, 145.540], ["M9", 585.740, 127.540], ["M9", 585.740, 133.540], ["M9", 585.740, 139.540], ["M9", 585.740, 145.540], ["M9", 13.340, 175.540], ["M9", 13.340, 181.540], ["M9", 13.340, 187.540], ["M9", 13.340, 193.540], ["M9", 18.740, 175.540], ["M9", 18.740, 181.540], ["M9", 18.740, 187.540], ["M9", 18.740, 193.540], ["M9", 24.140, 175.540], ["M9", 24.140, 181.540], ["M9", 24.140, 187.540], ["M9", 24.140, 193.540], ["M9", 29.540, 175.540], ["M9", 29.540, 181.540], ["M9", 29.540, 187.540], ["M9", 29.540, 193.540], ["M9", 34.940, 175.540], ["M9", 34.940, 181.540], ["M9", 34.940, 187.540], ["M9", 34.940, 193.540], ["M9", 115.940, 175.540], ["M9", 115.940, 181.540], ["M9", 115.940, 187.540], ["M9", 115.940, 193.540], ["M9", 121.340, 175.540], ["M9", 121.340, 181.540], ["M9", 121.340, 187.540], ["M9", 121.340, 193.540], ["M9", 126.740, 175.540], ["M9", 126.740, 181.540], ["M9", 126.740, 187.540], ["M9", 126.740, 193.540], ["M9", 132.140, 175.540], ["M9", 132.140, 181.540], ["M9", 132.140, 187.540], ["M9", 132.140, 193.540], ["M9", 218.540, 175.540], ["M9", 218.540, 181.540], ["M9", 218.540, 187.540], ["M9", 218.540, 193.540], ["M9", 223.940, 175.540], ["M9", 223.940, 181.540], ["M9", 223.940, 187.540], ["M9", 223.940, 193.540], ["M9", 229.340, 175.540], ["M9", 229.340, 181.540], ["M9", 229.340, 187.540], ["M9", 229.340, 193.540], ["M9", 234.740, 175.540], ["M9", 234.740, 181.540], ["M9", 234.740, 187.540], ["M9", 234.740, 193.540], ["M9", 315.740, 175.540], ["M9", 315.740, 181.540], ["M9", 315.740, 187.540], ["M9", 315.740, 193.540], ["M9", 321.140, 175.540], ["M9", 321.140, 181.540], ["M9", 321.140, 187.540], ["M9", 321.140, 193.540], ["M9", 326.540, 175.540], ["M9", 326.540, 181.540], ["M9", 326.540, 187.540], ["M9", 326.540, 193.540], ["M9", 331.940, 175.540], ["M9", 331.940, 181.540], ["M9", 331.940, 187.540], ["M9", 331.940, 193.540], ["M9", 418.340, 175.540], ["M9", 418.340, 181.540], ["M9", 418.340, 187.540], ["M9", 418.340, 193.540], ["M9", 423.740, 175.540], ["M9", 423.740, 181.540], ["M9", 423.740, 187.540], ["M9", 423.740, 193.540], ["M9", 429.140, 175.540], ["M9", 429.140, 181.540], ["M9", 429.140, 187.540], ["M9", 429.140, 193.540], ["M9", 434.540, 175.540], ["M9", 434.540, 181.540], ["M9", 434.540, 187.540], ["M9", 434.540, 193.540], ["M9", 515.540, 175.540], ["M9", 515.540, 181.540], ["M9", 515.540, 187.540], ["M9", 515.540, 193.540], ["M9", 520.940, 175.540], ["M9", 520.940, 181.540], ["M9", 520.940, 187.540], ["M9", 520.940, 193.540], ["M9", 526.340, 175.540], ["M9", 526.340, 181.540], ["M9", 526.340, 187.540], ["M9", 526.340, 193.540], ["M9", 531.740, 175.540], ["M9", 531.740, 181.540], ["M9", 531.740, 187.540], ["M9", 531.740, 193.540], ["M9", 618.140, 175.540], ["M9", 618.140, 181.540], ["M9", 618.140, 187.540], ["M9", 618.140, 193.540], ["M9", 623.540, 175.540], ["M9", 623.540, 181.540], ["M9", 623.540, 187.540], ["M9", 623.540, 193.540], ["M9", 628.940, 175.540], ["M9", 628.940, 181.540], ["M9", 628.940, 187.540], ["M9", 628.940, 193.540], ["M9", 634.340, 175.540], ["M9", 634.340, 181.540], ["M9", 634.340, 187.540], ["M9", 634.340, 193.540], ["M9", 67.340, 223.540], ["M9", 67.340, 229.540], ["M9", 67.340, 235.540], ["M9", 67.340, 241.540], ["M9", 72.740, 223.540], ["M9", 72.740, 229.540], ["M9", 72.740, 235.540], ["M9", 72.740, 241.540], ["M9", 78.140, 223.540], ["M9", 78.140, 229.540], ["M9", 78.140, 235.540], ["M9", 78.140, 241.540], ["M9", 83.540, 223.540], ["M9", 83.540, 229.540], ["M9", 83.540, 235.540], ["M9", 83.540, 241.540], ["M9", 164.540, 223.540], ["M9", 164.540, 229.540], ["M9", 164.540, 235.540], ["M9", 164.540, 241.540], ["M9", 169.940, 223.540], ["M9", 169.940, 229.540], ["M9", 169.940, 235.540], ["M9", 169.940, 241.540], ["M9", 175.340, 223.540], ["M9", 175.340, 229.540], ["M9", 175.340, 235.540], ["M9", 175.340, 241.540], ["M9", 180.740, 223.540], ["M9", 180.740, 229.540], ["M9", 180.740, 235.540], ["M9", 180.740, 241.540], ["M9", 186.140, 223.540], ["M9", 186.140, 229.540], ["M9", 186.140, 235.540], ["M9", 186.140, 241.540], ["M9", 267.140, 223.540], ["M9", 267.140, 229.540], ["M9", 267.140, 235.540], ["M9", 267.140, 241.540], ["M9", 272.540, 223.540], ["M9", 272.540, 229.540], ["M9", 272.540, 235.540], ["M9", 272.540, 241.540], ["M9", 277.940, 223.540], ["M9", 277.940, 229.540], ["M9", 277.940, 235.540], ["M9", 277.940, 241.540], ["M9", 283.340, 223.540], ["M9", 283.340, 229.540], ["M9", 283.340, 235.540], ["M9", 283.340, 241.540], ["M9", 364.340, 223.540], ["M9", 364.340, 229.540], ["M9", 364.340, 235.540], ["M9", 364.340, 241.540], ["M9", 369.740, 223.540], ["M9", 369.740, 229.540], ["M9", 369.740, 235.540], ["M9", 369.740, 241.540], ["M9", 375.140, 223.540], ["M9", 375.140, 229.540], ["M9", 375.140, 235.540], ["M9", 375.140, 241.540], ["M9", 380.540, 223.540], ["M9", 380.540, 229.540], ["M9", 380.540, 235.540], ["M9", 380.540, 241.540], ["M9", 385.940, 223.540], ["M9", 385.940, 229.540], ["M9", 385.940, 235.540], ["M9", 385.940, 241.540], ["M9", 466.940, 223.540], ["M9", 466.940, 229.540], ["M9", 466.940, 235.540], ["M9", 466.940, 241.540], ["M9", 472.340, 223.540], ["M9", 472.340, 229.540], ["M9", 472.340, 235.540], ["M9", 472.340, 241.540], ["M9", 477.740, 223.540], ["M9", 477.740, 229.540], ["M9", 477.740, 235.540], ["M9", 477.740, 241.540], ["M9", 483.140, 223.540], ["M9", 483.140, 229.540], ["M9", 483.140, 235.540], ["M9", 483.140, 241.540], ["M9", 564.140, 223.540], ["M9", 564.140, 229.540], ["M9", 564.140, 235.540], ["M9", 564.140, 241.540], ["M9", 569.540, 223.540], ["M9", 569.540, 229.540], ["M9", 569.540, 235.540], ["M9", 569.540, 241.540], ["M9", 574.940, 223.540], ["M9", 574.940, 229.540], ["M9", 574.940, 235.540], ["M9", 574.940, 241.540], ["M9", 580.340, 223.540], ["M9", 580.340, 229.540], ["M9", 580.340, 235.540], ["M9", 580.340, 241.540], ["M9", 585.740, 223.540], ["M9", 585.740, 229.540], ["M9", 585.740, 235.540], ["M9", 585.740, 241.540], ["M9", 13.340, 277.540], ["M9", 13.340, 283.540], ["M9", 13.340, 289.540], ["M9", 13.340, 295.540], ["M9", 18.740, 277.540], ["M9", 18.740, 283.540], ["M9", 18.740, 289.540], ["M9", 18.740, 295.540], ["M9", 24.140, 277.540], ["M9", 24.140, 283.540], ["M9", 24.140, 289.540], ["M9", 24.140, 295.540], ["M9", 29.540, 277.540], ["M9", 29.540, 283.540], ["M9", 29.540, 289.540], ["M9", 29.540, 295.540], ["M9", 34.940, 277.540], ["M9", 34.940, 283.540], ["M9", 34.940, 289.540], ["M9", 34.940, 295.540], ["M9", 115.940, 277.540], ["M9", 115.940, 283.540], ["M9", 115.940, 289.540], ["M9", 115.940, 295.540], ["M9", 121.340, 277.540], ["M9", 121.340, 283.540], ["M9", 121.340, 289.540], ["M9", 121.340, 295.540], ["M9", 126.740, 277.540], ["M9", 126.740, 283.540], ["M9", 126.740, 289.540], ["M9", 126.740, 295.540], ["M9", 132.140, 277.540], ["M9", 132.140, 283.540], ["M9", 132.140, 289.540], ["M9", 132.140, 295.540], ["M9", 218.540, 277.540], ["M9", 218.540, 283.540], ["M9", 218.540, 289.540], ["M9", 218.540, 295.540], ["M9", 223.940, 277.540], ["M9", 223.940, 283.540], ["M9", 223.940, 289.540], ["M9", 223.940, 295.540], ["M9", 229.340, 277.540], ["M9", 229.340, 283.540], ["M9", 229.340, 289.540], ["M9", 229.340, 295.540], ["M9", 234.740, 277.540], ["M9", 234.740, 283.540], ["M9", 234.740, 289.540], ["M9", 234.740, 295.540], ["M9", 315.740, 277.540], ["M9", 315.740, 283.540], ["M9", 315.740, 289.540], ["M9", 315.740, 295.540], ["M9", 321.140, 277.540], ["M9", 321.140, 283.540], ["M9", 321.140, 289.540], ["M9", 321.140, 295.540], ["M9", 326.540, 277.540], ["M9", 326.540, 283.540], ["M9", 326.540, 289.540], ["M9", 326.540, 295.540], ["M9", 331.940, 277.540], ["M9", 331.940, 283.540], ["M9", 331.940, 289.540], ["M9", 331.940, 295.540], ["M9", 67.340, 325.540], ["M9", 67.340, 331.540], ["M9", 67.340, 337.540], ["M9", 67.340, 343.540], ["M9", 72.740, 325.540], ["M9", 72.740, 331.540], ["M9", 72.740, 337.540], ["M9", 72.740, 343.540], ["M9", 78.140, 325.540], ["M9", 78.140, 331.540], ["M9", 78.140, 337.540], ["M9", 78.140, 343.540], ["M9", 83.540, 325.540], ["M9", 83.540, 331.540], ["M9", 83.540, 337.540], ["M9", 83.540, 343.540], ["M9", 164.540, 325.540], ["M9", 164.540, 331.540], ["M9", 164.540, 337.540], ["M9", 164.540, 343.540], ["M9", 169.940, 325.540], ["M9", 169.940, 331.540], ["M9", 169.940, 337.540], ["M9", 169.940, 343.540], ["M9", 175.340, 325.540], ["M9", 175.340, 331.540], ["M9", 175.340, 337.540], ["M9", 175.340, 343.540], ["M9", 180.740, 325.540], ["M9", 180.740, 331.540], ["M9", 180.740, 337.540], ["M9", 180.740, 343.540], ["M9", 186.140, 325.540], ["M9", 186.140, 331.540], ["M9", 186.140, 337.540], ["M9", 186.140, 343.540], ["M9", 267.140, 325.540], ["M9", 267.140, 331.540], ["M9", 267.140, 337.540], ["M9", 267.140, 343.540], ["M9", 272.540, 325.540], ["M9", 272.540, 331.540], ["M9", 272.540, 337.540], ["M9", 272.540, 343.540], ["M9", 277.940, 325.540], ["M9", 277.940, 331.540], ["M9", 277.940, 337.540], ["M9", 277.940, 343.540], ["M9", 283.340, 325.540], ["M9", 283.340, 331.540], ["M9", 283.340, 337.540], ["M9", 283.340, 343.540], ["M9", 364.340, 325.540], ["M9", 364.340, 331.540], ["M9", 364.340, 337.540], ["M9", 364.340, 343.540], ["M9", 369.740, 325.540], ["M9", 369.740, 331.540], ["M9", 369.740, 337.540], ["M9", 369.740, 343.540], ["M9", 375.140, 325.540], ["M9", 375.140, 331.540], ["M9", 375.140, 337.540], ["M9", 375.140, 343.540], ["M9", 380.540, 325.540], ["M9", 380.540, 331.540], ["M9", 380.540, 337.540], ["M9", 380.540, 343.540], ["M9", 385.940, 325.540], ["M9", 385.940, 331.540], ["M9", 385.940, 337.540], ["M9", 385.940, 343.540], ["M9", 13.340, 373.540], ["M9", 13.340, 379.540], ["M9", 13.340, 385.540], ["M9", 13.340, 391.540], ["M9", 18.740, 373.540], ["M9", 18.740, 379.540], ["M9", 18.740, 385.540], ["M9", 18.740, 391.540], ["M9", 24.140, 373.540], ["M9", 24.140, 379.540], ["M9", 24.140, 385.540], ["M9", 24.140, 391.540], ["M9", 29.540, 373.540], ["M9", 29.540, 379.540], ["M9", 29.540, 385.540], ["M9", 29.540, 391.540], ["M9", 34.940, 373.540], ["M9", 34.940, 379.540], ["M9", 34.940, 385.540], ["M9", 34.940, 391.540], ["M9", 115.940, 373.540], ["M9", 115.940, 379.540], ["M9", 115.940, 385.540], ["M9", 115.940, 391.540], ["M9", 121.340, 373.540], ["M9", 121.340, 379.540], ["M9", 121.340, 385.540], ["M9", 121.340, 391.540], ["M9", 126.740, 373.540], ["M9", 126.740, 379.540], ["M9", 126.740, 385.540], ["M9", 126.740, 391.540], ["M9", 132.140, 373.540], ["M9", 132.140, 379.540], ["M9", 132.140, 385.540], ["M9", 132.140, 391.540], ["M9", 218.540, 373.540], ["M9", 218.540, 379.540], ["M9", 218.540, 385.540], ["M9", 218.540, 391.540], ["M9", 223.940, 373.540], ["M9", 223.940, 379.540], ["M9", 223.940, 385.540], ["M9", 223.940, 391.540], ["M9", 229.340, 373.540], ["M9", 229.340, 379.540], ["M9", 229.340, 385.540], ["M9", 229.340, 391.540], ["M9", 234.740, 373.540], ["M9", 234.740, 379.540], ["M9", 234.740, 385.540], ["M9", 234.740, 391.540], ["M9", 315.740, 373.540], ["M9", 315.740, 379.540], ["M9", 315.740, 385.540], ["M9", 315.740, 391.540], ["M9", 321.140, 373.540], ["M9", 321.140, 379.540], ["M9", 321.140, 385.540], ["M9", 321.140, 391.540], ["M9", 326.540, 373.540], ["M9", 326.540, 379.540], ["M9", 326.540, 385.540], ["M9", 326.540, 391.540], ["M9", 331.940, 373.540], ["M9", 331.940, 379.540], ["M9", 331.940, 385.540], ["M9", 331.940, 391.540]]
