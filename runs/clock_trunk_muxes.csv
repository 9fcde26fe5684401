# written by flow/trunk_probe.tcl (make trunk-probe), part mux
parasitics,probe,mux,vt,buffer,corner,mux_ps,buffer_ps,total_ps,slew_ps
global_route,root,direct,L,BUFx16f_L,slow,9.31,56.19,65.50,26.1
global_route,root,direct,L,BUFx24_L,slow,9.29,60.99,70.28,26.1
global_route,root,nand2,L,BUFx16f_L,slow,38.58,54.75,93.33,27.7
global_route,root,nand2,L,BUFx24_L,slow,38.52,59.27,97.79,27.6
global_route,root,nand2,SL,BUFx16f_L,slow,33.03,54.24,87.27,25.4
global_route,root,nand2,SL,BUFx24_L,slow,32.82,58.99,91.81,25.3
global_route,root,nor2,L,BUFx16f_L,slow,39.72,55.52,95.24,26.2
global_route,root,nor2,L,BUFx24_L,slow,39.68,60.42,100.10,26.2
global_route,root,nor2,SL,BUFx16f_L,slow,33.75,55.13,88.88,23.1
global_route,root,nor2,SL,BUFx24_L,slow,33.96,60.08,94.05,23.5
global_route,root,and2_or2,L,BUFx16f_L,slow,62.17,53.48,115.64,15.7
global_route,root,and2_or2,L,BUFx24_L,slow,62.05,58.28,120.34,15.7
global_route,root,and2_or2,SL,BUFx16f_L,slow,51.69,53.08,104.77,14.9
global_route,root,and2_or2,SL,BUFx24_L,slow,51.71,58.11,109.83,14.9
global_route,root,ao22,L,BUFx16f_L,slow,35.38,55.96,91.34,28.5
global_route,root,ao22,L,BUFx24_L,slow,35.45,61.05,96.50,28.6
global_route,root,ao22,SL,BUFx16f_L,slow,29.55,55.35,84.90,25.0
global_route,root,ao22,SL,BUFx24_L,slow,29.48,60.09,89.57,24.9
global_route,root,ao21,L,BUFx16f_L,slow,38.98,56.09,95.07,28.1
global_route,root,ao21,L,BUFx24_L,slow,38.98,61.84,100.82,28.2
global_route,root,ao21,SL,BUFx16f_L,slow,32.49,55.28,87.78,24.5
global_route,root,ao21,SL,BUFx24_L,slow,32.44,60.18,92.63,24.5
global_route,root,oa22,L,BUFx16f_L,slow,37.34,56.04,93.38,28.2
global_route,root,oa22,L,BUFx24_L,slow,37.43,61.30,98.73,28.4
global_route,root,oa22,SL,BUFx16f_L,slow,30.88,56.27,87.15,25.0
global_route,root,oa22,SL,BUFx24_L,slow,30.73,60.34,91.07,25.0
global_route,root,oa21,L,BUFx16f_L,slow,37.52,55.97,93.49,28.5
global_route,root,oa21,L,BUFx24_L,slow,37.51,60.83,98.34,28.4
global_route,root,oa21,SL,BUFx16f_L,slow,30.98,55.39,86.37,25.2
global_route,root,oa21,SL,BUFx24_L,slow,31.32,60.95,92.26,25.2
global_route,rclk100,nand2,L,none,slow,294.52,0.00,294.52,639.4
global_route,rclk100,nand2,L,BUFx12f_L,slow,37.39,70.01,107.41,130.4
global_route,rclk100,nand2,L,BUFx16f_L,slow,37.37,63.40,100.77,108.6
global_route,rclk100,nand2,L,BUFx24_L,slow,37.75,60.46,98.21,91.0
global_route,rclk100,nand2,SL,none,slow,251.63,0.00,251.63,553.7
global_route,rclk100,nand2,SL,BUFx12f_L,slow,31.70,69.89,101.59,130.0
global_route,rclk100,nand2,SL,BUFx16f_L,slow,31.67,63.17,94.84,108.1
global_route,rclk100,nand2,SL,BUFx24_L,slow,31.64,60.48,92.13,92.5
global_route,rclk100,nor2,L,none,slow,289.01,0.00,289.01,621.2
global_route,rclk100,nor2,L,BUFx12f_L,slow,37.78,71.33,109.11,131.4
global_route,rclk100,nor2,L,BUFx16f_L,slow,38.14,64.59,102.73,109.1
global_route,rclk100,nor2,L,BUFx24_L,slow,38.18,61.87,100.05,93.4
global_route,rclk100,nor2,SL,none,slow,240.42,0.00,240.42,526.8
global_route,rclk100,nor2,SL,BUFx12f_L,slow,32.45,70.66,103.11,130.4
global_route,rclk100,nor2,SL,BUFx16f_L,slow,32.48,64.03,96.51,109.6
global_route,rclk100,nor2,SL,BUFx24_L,slow,32.45,61.02,93.47,92.2
global_route,rclk100,and2_or2,L,none,slow,146.17,0.00,146.17,236.9
global_route,rclk100,and2_or2,L,BUFx12f_L,slow,61.62,60.85,122.47,131.0
global_route,rclk100,and2_or2,L,BUFx16f_L,slow,61.36,58.10,119.45,108.8
global_route,rclk100,and2_or2,L,BUFx24_L,slow,61.31,59.27,120.57,91.1
global_route,rclk100,and2_or2,SL,none,slow,124.21,0.00,124.21,205.8
global_route,rclk100,and2_or2,SL,BUFx12f_L,slow,51.07,60.57,111.64,130.4
global_route,rclk100,and2_or2,SL,BUFx16f_L,slow,51.20,57.81,109.01,108.3
global_route,rclk100,and2_or2,SL,BUFx24_L,slow,51.02,59.47,110.49,92.6
global_route,rclk100,ao22,L,none,slow,295.67,0.00,295.67,642.8
global_route,rclk100,ao22,L,BUFx12f_L,slow,33.46,71.53,105.00,130.1
global_route,rclk100,ao22,L,BUFx16f_L,slow,33.42,64.92,98.34,108.2
global_route,rclk100,ao22,L,BUFx24_L,slow,33.42,62.66,96.08,94.5
global_route,rclk100,ao22,SL,none,slow,252.47,0.00,252.47,557.8
global_route,rclk100,ao22,SL,BUFx12f_L,slow,27.92,71.07,98.99,131.0
global_route,rclk100,ao22,SL,BUFx16f_L,slow,27.94,64.33,92.28,109.0
global_route,rclk100,ao22,SL,BUFx24_L,slow,27.99,61.59,89.59,93.3
global_route,rclk100,ao21,L,none,slow,293.79,0.00,293.79,643.9
global_route,rclk100,ao21,L,BUFx12f_L,slow,37.22,65.63,102.85,130.0
global_route,rclk100,ao21,L,BUFx16f_L,slow,37.24,60.17,97.41,109.8
global_route,rclk100,ao21,L,BUFx24_L,slow,37.59,61.64,99.23,92.2
global_route,rclk100,ao21,SL,none,slow,250.45,0.00,250.45,556.5
global_route,rclk100,ao21,SL,BUFx12f_L,slow,31.29,66.19,97.48,130.7
global_route,rclk100,ao21,SL,BUFx16f_L,slow,31.27,59.47,90.74,108.7
global_route,rclk100,ao21,SL,BUFx24_L,slow,31.26,60.72,91.98,91.2
global_route,rclk100,oa22,L,none,slow,295.26,0.00,295.26,641.9
global_route,rclk100,oa22,L,BUFx12f_L,slow,36.02,69.11,105.13,130.2
global_route,rclk100,oa22,L,BUFx16f_L,slow,35.99,62.49,98.48,108.3
global_route,rclk100,oa22,L,BUFx24_L,slow,35.99,62.04,98.03,92.8
global_route,rclk100,oa22,SL,none,slow,251.80,0.00,251.80,555.1
global_route,rclk100,oa22,SL,BUFx12f_L,slow,29.51,69.67,99.18,130.1
global_route,rclk100,oa22,SL,BUFx16f_L,slow,29.80,63.32,93.12,109.6
global_route,rclk100,oa22,SL,BUFx24_L,slow,29.81,61.66,91.47,94.0
global_route,rclk100,oa21,L,none,slow,296.12,0.00,296.12,645.0
global_route,rclk100,oa21,L,BUFx12f_L,slow,35.83,69.04,104.88,130.9
global_route,rclk100,oa21,L,BUFx16f_L,slow,35.88,62.56,98.44,110.1
global_route,rclk100,oa21,L,BUFx24_L,slow,35.92,61.63,97.55,92.8
global_route,rclk100,oa21,SL,none,slow,252.54,0.00,252.54,557.5
global_route,rclk100,oa21,SL,BUFx12f_L,slow,29.49,69.61,99.10,129.9
global_route,rclk100,oa21,SL,BUFx16f_L,slow,29.50,63.08,92.59,109.4
global_route,rclk100,oa21,SL,BUFx24_L,slow,30.00,60.75,90.75,91.7
global_route,rclk50,nand2,L,none,slow,163.63,0.00,163.63,326.8
global_route,rclk50,nand2,L,BUFx12f_L,slow,37.44,45.10,82.54,67.9
global_route,rclk50,nand2,L,BUFx16f_L,slow,37.42,43.41,80.83,57.4
global_route,rclk50,nand2,L,BUFx24_L,slow,37.38,46.30,83.69,50.3
global_route,rclk50,nand2,SL,none,slow,139.16,0.00,139.16,282.6
global_route,rclk50,nand2,SL,BUFx12f_L,slow,31.50,44.98,76.48,67.7
global_route,rclk50,nand2,SL,BUFx16f_L,slow,31.70,43.24,74.94,57.1
global_route,rclk50,nand2,SL,BUFx24_L,slow,31.68,46.23,77.90,51.2
global_route,rclk50,nor2,L,none,slow,161.67,0.00,161.67,316.1
global_route,rclk50,nor2,L,BUFx12f_L,slow,38.22,46.34,84.56,68.4
global_route,rclk50,nor2,L,BUFx16f_L,slow,38.19,44.59,82.78,57.8
global_route,rclk50,nor2,L,BUFx24_L,slow,38.20,47.40,85.60,51.8
global_route,rclk50,nor2,SL,none,slow,135.50,0.00,135.50,269.3
global_route,rclk50,nor2,SL,BUFx12f_L,slow,32.43,45.73,78.16,67.9
global_route,rclk50,nor2,SL,BUFx16f_L,slow,32.44,44.08,76.52,58.1
global_route,rclk50,nor2,SL,BUFx24_L,slow,32.47,46.60,79.07,51.1
global_route,rclk50,and2_or2,L,none,slow,103.03,0.00,103.03,122.2
global_route,rclk50,and2_or2,L,BUFx12f_L,slow,61.61,41.77,103.38,68.1
global_route,rclk50,and2_or2,L,BUFx16f_L,slow,61.61,42.20,103.80,57.5
global_route,rclk50,and2_or2,L,BUFx24_L,slow,61.35,45.67,107.02,50.5
global_route,rclk50,and2_or2,SL,none,slow,87.02,0.00,87.02,106.9
global_route,rclk50,and2_or2,SL,BUFx12f_L,slow,51.10,41.51,92.61,67.6
global_route,rclk50,and2_or2,SL,BUFx16f_L,slow,51.06,41.93,92.99,57.1
global_route,rclk50,and2_or2,SL,BUFx24_L,slow,51.05,45.40,96.44,50.2
global_route,rclk50,ao22,L,none,slow,163.67,0.00,163.67,328.0
global_route,rclk50,ao22,L,BUFx12f_L,slow,33.57,46.65,80.22,67.8
global_route,rclk50,ao22,L,BUFx16f_L,slow,33.44,44.89,78.33,57.1
global_route,rclk50,ao22,L,BUFx24_L,slow,33.44,47.88,81.31,51.1
global_route,rclk50,ao22,SL,none,slow,139.44,0.00,139.44,284.9
global_route,rclk50,ao22,SL,BUFx12f_L,slow,27.90,46.14,74.03,68.3
global_route,rclk50,ao22,SL,BUFx16f_L,slow,27.93,44.33,72.26,57.5
global_route,rclk50,ao22,SL,BUFx24_L,slow,27.98,47.11,75.09,51.5
global_route,rclk50,ao21,L,none,slow,161.63,0.00,161.63,328.7
global_route,rclk50,ao21,L,BUFx12f_L,slow,37.18,43.58,80.76,67.8
global_route,rclk50,ao21,L,BUFx16f_L,slow,37.20,44.30,81.50,58.1
global_route,rclk50,ao21,L,BUFx24_L,slow,37.27,47.77,85.03,50.9
global_route,rclk50,ao21,SL,none,slow,137.50,0.00,137.50,283.9
global_route,rclk50,ao21,SL,BUFx12f_L,slow,31.57,43.16,74.73,68.1
global_route,rclk50,ao21,SL,BUFx16f_L,slow,31.31,43.64,74.96,57.5
global_route,rclk50,ao21,SL,BUFx24_L,slow,31.28,47.03,78.31,50.3
global_route,rclk50,oa22,L,none,slow,163.29,0.00,163.29,327.5
global_route,rclk50,oa22,L,BUFx12f_L,slow,36.06,44.21,80.27,67.8
global_route,rclk50,oa22,L,BUFx16f_L,slow,36.04,44.49,80.52,57.3
global_route,rclk50,oa22,L,BUFx24_L,slow,36.03,48.00,84.03,50.3
global_route,rclk50,oa22,SL,none,slow,138.99,0.00,138.99,283.2
global_route,rclk50,oa22,SL,BUFx12f_L,slow,29.52,44.73,74.25,67.7
global_route,rclk50,oa22,SL,BUFx16f_L,slow,29.52,43.75,73.26,57.0
global_route,rclk50,oa22,SL,BUFx24_L,slow,29.80,47.71,77.51,52.0
global_route,rclk50,oa21,L,none,slow,163.88,0.00,163.88,329.6
global_route,rclk50,oa21,L,BUFx12f_L,slow,35.82,44.07,79.89,68.1
global_route,rclk50,oa21,L,BUFx16f_L,slow,35.84,44.11,79.96,57.5
global_route,rclk50,oa21,L,BUFx24_L,slow,35.88,47.88,83.76,51.5
global_route,rclk50,oa21,SL,none,slow,139.52,0.00,139.52,284.7
global_route,rclk50,oa21,SL,BUFx12f_L,slow,29.47,44.70,74.17,67.6
global_route,rclk50,oa21,SL,BUFx16f_L,slow,29.49,43.53,73.02,57.8
global_route,rclk50,oa21,SL,BUFx24_L,slow,29.79,47.15,76.94,50.8
global_route,root,direct,L,BUFx16f_L,fast,4.89,41.86,46.75,13.3
global_route,root,direct,L,BUFx24_L,fast,4.88,44.49,49.37,13.2
global_route,root,nand2,L,BUFx16f_L,fast,20.18,41.72,61.90,15.1
global_route,root,nand2,L,BUFx24_L,fast,20.15,44.42,64.56,15.0
global_route,root,nand2,SL,BUFx16f_L,fast,18.51,41.68,60.19,14.7
global_route,root,nand2,SL,BUFx24_L,fast,18.37,44.44,62.81,14.6
global_route,root,nor2,L,BUFx16f_L,fast,21.21,42.07,63.28,14.1
global_route,root,nor2,L,BUFx24_L,fast,21.19,44.90,66.09,14.1
global_route,root,nor2,SL,BUFx16f_L,fast,18.98,42.01,60.99,13.6
global_route,root,nor2,SL,BUFx24_L,fast,19.11,44.89,64.00,13.9
global_route,root,and2_or2,L,BUFx16f_L,fast,32.26,40.77,73.03,8.7
global_route,root,and2_or2,L,BUFx24_L,fast,32.19,43.46,75.65,8.6
global_route,root,and2_or2,SL,BUFx16f_L,fast,29.15,40.68,69.83,8.8
global_route,root,and2_or2,SL,BUFx24_L,fast,29.17,43.59,72.76,8.9
global_route,root,ao22,L,BUFx16f_L,fast,19.78,42.13,61.91,15.5
global_route,root,ao22,L,BUFx24_L,fast,19.82,45.09,64.91,15.6
global_route,root,ao22,SL,BUFx16f_L,fast,17.71,42.00,59.71,14.5
global_route,root,ao22,SL,BUFx24_L,fast,17.66,44.72,62.39,14.5
global_route,root,ao21,L,BUFx16f_L,fast,20.42,42.23,62.65,15.3
global_route,root,ao21,L,BUFx24_L,fast,20.43,45.90,66.32,15.3
global_route,root,ao21,SL,BUFx16f_L,fast,18.21,41.95,60.16,14.1
global_route,root,ao21,SL,BUFx24_L,fast,18.19,44.79,62.98,14.1
global_route,root,oa22,L,BUFx16f_L,fast,19.46,42.13,61.59,15.2
global_route,root,oa22,L,BUFx24_L,fast,19.52,45.25,64.77,15.3
global_route,root,oa22,SL,BUFx16f_L,fast,17.47,42.93,60.40,14.4
global_route,root,oa22,SL,BUFx24_L,fast,17.38,44.87,62.26,14.4
global_route,root,oa21,L,BUFx16f_L,fast,19.60,42.15,61.75,15.4
global_route,root,oa21,L,BUFx24_L,fast,19.60,44.89,64.49,15.4
global_route,root,oa21,SL,BUFx16f_L,fast,17.64,42.08,59.72,14.5
global_route,root,oa21,SL,BUFx24_L,fast,17.84,45.62,63.46,14.5
global_route,rclk100,nand2,L,none,fast,140.44,0.00,140.44,305.4
global_route,rclk100,nand2,L,BUFx12f_L,fast,19.57,39.11,58.67,77.4
global_route,rclk100,nand2,L,BUFx16f_L,fast,19.56,37.45,57.01,69.2
global_route,rclk100,nand2,L,BUFx24_L,fast,19.75,38.33,58.09,64.7
global_route,rclk100,nand2,SL,none,fast,129.22,0.00,129.22,284.4
global_route,rclk100,nand2,SL,BUFx12f_L,fast,17.69,39.01,56.70,76.9
global_route,rclk100,nand2,SL,BUFx16f_L,fast,17.66,37.32,54.98,68.7
global_route,rclk100,nand2,SL,BUFx24_L,fast,17.65,38.76,56.41,66.6
global_route,rclk100,nor2,L,none,fast,136.06,0.00,136.06,295.2
global_route,rclk100,nor2,L,BUFx12f_L,fast,20.27,39.22,59.49,78.6
global_route,rclk100,nor2,L,BUFx16f_L,fast,20.43,37.47,57.91,69.9
global_route,rclk100,nor2,L,BUFx24_L,fast,20.45,38.99,59.44,67.9
global_route,rclk100,nor2,SL,none,fast,121.61,0.00,121.61,267.9
global_route,rclk100,nor2,SL,BUFx12f_L,fast,18.29,38.88,57.17,77.3
global_route,rclk100,nor2,SL,BUFx16f_L,fast,18.31,37.59,55.89,70.9
global_route,rclk100,nor2,SL,BUFx24_L,fast,18.29,38.41,56.69,66.3
global_route,rclk100,and2_or2,L,none,fast,75.88,0.00,75.88,127.3
global_route,rclk100,and2_or2,L,BUFx12f_L,fast,31.91,36.27,68.17,78.2
global_route,rclk100,and2_or2,L,BUFx16f_L,fast,31.77,35.70,67.47,69.9
global_route,rclk100,and2_or2,L,BUFx24_L,fast,31.75,37.06,68.81,64.9
global_route,rclk100,and2_or2,SL,none,fast,69.23,0.00,69.23,118.5
global_route,rclk100,and2_or2,SL,BUFx12f_L,fast,28.77,36.14,64.91,77.4
global_route,rclk100,and2_or2,SL,BUFx16f_L,fast,28.86,35.44,64.30,69.2
global_route,rclk100,and2_or2,SL,BUFx24_L,fast,28.74,37.66,66.40,67.0
global_route,rclk100,ao22,L,none,fast,141.98,0.00,141.98,310.0
global_route,rclk100,ao22,L,BUFx12f_L,fast,18.80,39.13,57.94,77.0
global_route,rclk100,ao22,L,BUFx16f_L,fast,18.79,37.46,56.24,68.7
global_route,rclk100,ao22,L,BUFx24_L,fast,18.78,39.62,58.40,69.2
global_route,rclk100,ao22,SL,none,fast,130.22,0.00,130.22,288.9
global_route,rclk100,ao22,SL,BUFx12f_L,fast,16.82,39.15,55.97,77.9
global_route,rclk100,ao22,SL,BUFx16f_L,fast,16.84,37.53,54.37,69.7
global_route,rclk100,ao22,SL,BUFx24_L,fast,16.86,39.06,55.91,67.7
global_route,rclk100,ao21,L,none,fast,140.61,0.00,140.61,311.0
global_route,rclk100,ao21,L,BUFx12f_L,fast,19.44,37.01,56.45,76.8
global_route,rclk100,ao21,L,BUFx16f_L,fast,19.45,37.07,56.52,70.8
global_route,rclk100,ao21,L,BUFx24_L,fast,19.66,38.68,58.34,66.1
global_route,rclk100,ao21,SL,none,fast,128.53,0.00,128.53,287.5
global_route,rclk100,ao21,SL,BUFx12f_L,fast,17.49,37.19,54.68,77.7
global_route,rclk100,ao21,SL,BUFx16f_L,fast,17.48,36.65,54.13,69.5
global_route,rclk100,ao21,SL,BUFx24_L,fast,17.48,38.17,55.65,65.0
global_route,rclk100,oa22,L,none,fast,141.15,0.00,141.15,309.1
global_route,rclk100,oa22,L,BUFx12f_L,fast,18.74,38.90,57.64,77.1
global_route,rclk100,oa22,L,BUFx16f_L,fast,18.72,37.24,55.96,68.9
global_route,rclk100,oa22,L,BUFx24_L,fast,18.72,39.00,57.72,67.0
global_route,rclk100,oa22,SL,none,fast,129.10,0.00,129.10,286.3
global_route,rclk100,oa22,SL,BUFx12f_L,fast,16.62,38.99,55.60,77.0
global_route,rclk100,oa22,SL,BUFx16f_L,fast,16.79,37.73,54.51,70.5
global_route,rclk100,oa22,SL,BUFx24_L,fast,16.80,39.28,56.08,68.6
global_route,rclk100,oa21,L,none,fast,142.10,0.00,142.10,312.0
global_route,rclk100,oa21,L,BUFx12f_L,fast,18.66,38.99,57.65,77.8
global_route,rclk100,oa21,L,BUFx16f_L,fast,18.69,37.70,56.39,71.3
global_route,rclk100,oa21,L,BUFx24_L,fast,18.71,38.81,57.52,67.1
global_route,rclk100,oa21,SL,none,fast,129.95,0.00,129.95,288.6
global_route,rclk100,oa21,SL,BUFx12f_L,fast,16.70,38.72,55.42,76.4
global_route,rclk100,oa21,SL,BUFx16f_L,fast,16.71,37.68,54.39,70.6
global_route,rclk100,oa21,SL,BUFx24_L,fast,17.01,38.45,55.46,65.6
global_route,rclk50,nand2,L,none,fast,79.01,0.00,79.01,156.2
global_route,rclk50,nand2,L,BUFx12f_L,fast,19.59,25.71,45.30,40.4
global_route,rclk50,nand2,L,BUFx16f_L,fast,19.58,25.83,45.41,36.7
global_route,rclk50,nand2,L,BUFx24_L,fast,19.57,27.77,47.34,35.1
global_route,rclk50,nand2,SL,none,fast,72.13,0.00,72.13,144.8
global_route,rclk50,nand2,SL,BUFx12f_L,fast,17.55,25.62,43.17,40.1
global_route,rclk50,nand2,SL,BUFx16f_L,fast,17.69,25.76,43.45,36.4
global_route,rclk50,nand2,SL,BUFx24_L,fast,17.68,28.04,45.71,36.2
global_route,rclk50,nor2,L,none,fast,77.14,0.00,77.14,149.9
global_route,rclk50,nor2,L,BUFx12f_L,fast,20.47,25.71,46.18,40.9
global_route,rclk50,nor2,L,BUFx16f_L,fast,20.46,25.78,46.24,37.1
global_route,rclk50,nor2,L,BUFx24_L,fast,20.46,28.30,48.76,36.9
global_route,rclk50,nor2,SL,none,fast,69.41,0.00,69.41,137.1
global_route,rclk50,nor2,SL,BUFx12f_L,fast,18.28,25.47,43.75,40.3
global_route,rclk50,nor2,SL,BUFx16f_L,fast,18.29,25.78,44.06,37.6
global_route,rclk50,nor2,SL,BUFx24_L,fast,18.30,28.07,46.37,36.1
global_route,rclk50,and2_or2,L,none,fast,54.70,0.00,54.70,66.0
global_route,rclk50,and2_or2,L,BUFx12f_L,fast,31.90,24.12,56.02,40.7
global_route,rclk50,and2_or2,L,BUFx16f_L,fast,31.90,24.65,56.55,36.8
global_route,rclk50,and2_or2,L,BUFx24_L,fast,31.77,26.90,58.68,35.4
global_route,rclk50,and2_or2,SL,none,fast,49.75,0.00,49.75,61.6
global_route,rclk50,and2_or2,SL,BUFx12f_L,fast,28.78,24.08,52.86,40.2
global_route,rclk50,and2_or2,SL,BUFx16f_L,fast,28.76,24.62,53.39,36.4
global_route,rclk50,and2_or2,SL,BUFx24_L,fast,28.76,26.89,55.65,35.0
global_route,rclk50,ao22,L,none,fast,79.87,0.00,79.87,158.2
global_route,rclk50,ao22,L,BUFx12f_L,fast,18.86,25.75,44.61,40.2
global_route,rclk50,ao22,L,BUFx16f_L,fast,18.79,25.85,44.64,36.2
global_route,rclk50,ao22,L,BUFx24_L,fast,18.79,28.13,46.92,36.0
global_route,rclk50,ao22,SL,none,fast,73.00,0.00,73.00,147.7
global_route,rclk50,ao22,SL,BUFx12f_L,fast,16.81,25.78,42.59,40.8
global_route,rclk50,ao22,SL,BUFx16f_L,fast,16.84,25.82,42.66,36.8
global_route,rclk50,ao22,SL,BUFx24_L,fast,16.85,28.08,44.94,36.6
global_route,rclk50,ao21,L,none,fast,78.38,0.00,78.38,158.7
global_route,rclk50,ao21,L,BUFx12f_L,fast,19.42,25.05,44.47,40.2
global_route,rclk50,ao21,L,BUFx16f_L,fast,19.43,25.99,45.42,37.5
global_route,rclk50,ao21,L,BUFx24_L,fast,19.47,28.22,47.69,35.9
global_route,rclk50,ao21,SL,none,fast,71.38,0.00,71.38,146.6
global_route,rclk50,ao21,SL,BUFx12f_L,fast,17.63,25.11,42.75,40.7
global_route,rclk50,ao21,SL,BUFx16f_L,fast,17.50,25.71,43.22,36.8
global_route,rclk50,ao21,SL,BUFx24_L,fast,17.49,27.94,45.42,35.2
global_route,rclk50,oa22,L,none,fast,79.19,0.00,79.19,157.6
global_route,rclk50,oa22,L,BUFx12f_L,fast,18.76,25.50,44.26,40.3
global_route,rclk50,oa22,L,BUFx16f_L,fast,18.75,25.95,44.70,36.5
global_route,rclk50,oa22,L,BUFx24_L,fast,18.75,28.26,47.01,35.1
global_route,rclk50,oa22,SL,none,fast,72.19,0.00,72.19,146.0
global_route,rclk50,oa22,SL,BUFx12f_L,fast,16.62,25.55,42.17,40.0
global_route,rclk50,oa22,SL,BUFx16f_L,fast,16.62,25.67,42.29,36.2
global_route,rclk50,oa22,SL,BUFx24_L,fast,16.79,28.47,45.25,37.2
global_route,rclk50,oa21,L,none,fast,79.80,0.00,79.80,159.5
global_route,rclk50,oa21,L,BUFx12f_L,fast,18.66,25.59,44.25,40.6
global_route,rclk50,oa21,L,BUFx16f_L,fast,18.67,25.78,44.45,36.7
global_route,rclk50,oa21,L,BUFx24_L,fast,18.70,28.37,47.06,36.5
global_route,rclk50,oa21,SL,none,fast,72.75,0.00,72.75,147.4
global_route,rclk50,oa21,SL,BUFx12f_L,fast,16.69,25.51,42.20,39.9
global_route,rclk50,oa21,SL,BUFx16f_L,fast,16.70,25.85,42.55,37.2
global_route,rclk50,oa21,SL,BUFx24_L,fast,16.89,27.89,44.79,35.8
extracted,root,direct,L,BUFx16f_L,slow,6.45,36.84,43.30,21.2
extracted,root,direct,L,BUFx24_L,slow,6.48,42.45,48.93,21.2
extracted,root,nand2,L,BUFx16f_L,slow,35.07,35.70,70.78,24.6
extracted,root,nand2,L,BUFx24_L,slow,34.90,41.28,76.18,24.3
extracted,root,nand2,SL,BUFx16f_L,slow,29.34,35.19,64.53,22.1
extracted,root,nand2,SL,BUFx24_L,slow,29.47,40.90,70.37,22.3
extracted,root,nor2,L,BUFx16f_L,slow,35.52,36.51,72.03,22.0
extracted,root,nor2,L,BUFx24_L,slow,35.52,42.08,77.60,22.0
extracted,root,nor2,SL,BUFx16f_L,slow,30.13,36.20,66.33,19.7
extracted,root,nor2,SL,BUFx24_L,slow,30.12,41.81,71.93,19.8
extracted,root,and2_or2,L,BUFx16f_L,slow,59.56,34.92,94.48,14.6
extracted,root,and2_or2,L,BUFx24_L,slow,59.61,40.60,100.21,14.6
extracted,root,and2_or2,SL,BUFx16f_L,slow,49.52,34.77,84.29,14.1
extracted,root,and2_or2,SL,BUFx24_L,slow,49.57,40.46,90.03,14.1
extracted,root,ao22,L,BUFx16f_L,slow,31.78,36.89,68.67,23.6
extracted,root,ao22,L,BUFx24_L,slow,31.80,42.49,74.29,23.7
extracted,root,ao22,SL,BUFx16f_L,slow,26.37,36.33,62.70,20.9
extracted,root,ao22,SL,BUFx24_L,slow,26.41,41.92,68.33,20.9
extracted,root,ao21,L,BUFx16f_L,slow,35.49,36.77,72.26,22.8
extracted,root,ao21,L,BUFx24_L,slow,35.53,42.37,77.90,22.9
extracted,root,ao21,SL,BUFx16f_L,slow,29.39,36.17,65.57,20.0
extracted,root,ao21,SL,BUFx24_L,slow,29.34,41.76,71.10,19.9
extracted,root,oa22,L,BUFx16f_L,slow,34.33,37.06,71.39,23.5
extracted,root,oa22,L,BUFx24_L,slow,34.26,42.67,76.92,23.5
extracted,root,oa22,SL,BUFx16f_L,slow,27.98,36.43,64.41,20.7
extracted,root,oa22,SL,BUFx24_L,slow,28.03,42.04,70.07,20.8
extracted,root,oa21,L,BUFx16f_L,slow,34.22,36.71,70.93,23.2
extracted,root,oa21,L,BUFx24_L,slow,34.21,42.27,76.49,23.2
extracted,root,oa21,SL,BUFx16f_L,slow,27.93,36.08,64.01,20.5
extracted,root,oa21,SL,BUFx24_L,slow,28.00,41.67,69.66,20.4
extracted,rclk100,nand2,L,none,slow,295.41,0.00,295.41,644.5
extracted,rclk100,nand2,L,BUFx12f_L,slow,34.33,73.95,108.28,136.6
extracted,rclk100,nand2,L,BUFx16f_L,slow,34.25,66.76,101.01,113.1
extracted,rclk100,nand2,L,BUFx24_L,slow,34.30,62.78,97.08,93.5
extracted,rclk100,nand2,SL,none,slow,252.30,0.00,252.30,558.8
extracted,rclk100,nand2,SL,BUFx12f_L,slow,28.87,73.84,102.71,136.3
extracted,rclk100,nand2,SL,BUFx16f_L,slow,28.83,66.66,95.49,113.1
extracted,rclk100,nand2,SL,BUFx24_L,slow,28.83,62.61,91.44,93.4
extracted,rclk100,nor2,L,none,slow,284.15,0.00,284.15,614.1
extracted,rclk100,nor2,L,BUFx12f_L,slow,34.76,75.12,109.87,136.5
extracted,rclk100,nor2,L,BUFx16f_L,slow,34.91,67.89,102.80,113.1
extracted,rclk100,nor2,L,BUFx24_L,slow,35.11,63.90,99.01,93.5
extracted,rclk100,nor2,SL,none,slow,236.69,0.00,236.69,522.7
extracted,rclk100,nor2,SL,BUFx12f_L,slow,29.72,74.71,104.43,136.5
extracted,rclk100,nor2,SL,BUFx16f_L,slow,29.72,67.47,97.19,113.2
extracted,rclk100,nor2,SL,BUFx24_L,slow,29.58,63.29,92.87,93.4
extracted,rclk100,and2_or2,L,none,slow,143.44,0.00,143.44,234.8
extracted,rclk100,and2_or2,L,BUFx12f_L,slow,59.30,65.77,125.07,136.6
extracted,rclk100,and2_or2,L,BUFx16f_L,slow,59.28,62.46,121.74,113.7
extracted,rclk100,and2_or2,L,BUFx24_L,slow,59.31,62.10,121.41,93.4
extracted,rclk100,and2_or2,SL,none,slow,122.18,0.00,122.18,204.8
extracted,rclk100,and2_or2,SL,BUFx12f_L,slow,49.28,65.67,114.95,136.6
extracted,rclk100,and2_or2,SL,BUFx16f_L,slow,49.37,62.15,111.52,113.2
extracted,rclk100,and2_or2,SL,BUFx24_L,slow,49.28,61.95,111.23,93.3
extracted,rclk100,ao22,L,none,slow,292.11,0.00,292.11,636.9
extracted,rclk100,ao22,L,BUFx12f_L,slow,31.20,75.23,106.43,136.4
extracted,rclk100,ao22,L,BUFx16f_L,slow,31.19,68.11,99.29,113.1
extracted,rclk100,ao22,L,BUFx24_L,slow,31.20,67.84,99.04,102.8
extracted,rclk100,ao22,SL,none,slow,249.11,0.00,249.11,552.0
extracted,rclk100,ao22,SL,BUFx12f_L,slow,25.79,74.90,100.68,136.4
extracted,rclk100,ao22,SL,BUFx16f_L,slow,25.78,67.68,93.46,113.2
extracted,rclk100,ao22,SL,BUFx24_L,slow,25.77,63.57,89.33,93.5
extracted,rclk100,ao21,L,none,slow,290.07,0.00,290.07,637.7
extracted,rclk100,ao21,L,BUFx12f_L,slow,34.79,69.38,104.17,136.4
extracted,rclk100,ao21,L,BUFx16f_L,slow,34.77,63.89,98.66,113.3
extracted,rclk100,ao21,L,BUFx24_L,slow,34.79,63.68,98.47,93.5
extracted,rclk100,ao21,SL,none,slow,247.15,0.00,247.15,552.1
extracted,rclk100,ao21,SL,BUFx12f_L,slow,28.78,69.92,98.70,136.6
extracted,rclk100,ao21,SL,BUFx16f_L,slow,28.78,63.27,92.05,113.1
extracted,rclk100,ao21,SL,BUFx24_L,slow,28.79,63.15,91.94,93.5
extracted,rclk100,oa22,L,none,slow,291.50,0.00,291.50,635.7
extracted,rclk100,oa22,L,BUFx12f_L,slow,33.67,72.59,106.26,136.5
extracted,rclk100,oa22,L,BUFx16f_L,slow,33.60,65.35,98.95,113.1
extracted,rclk100,oa22,L,BUFx24_L,slow,33.62,63.98,97.60,93.4
extracted,rclk100,oa22,SL,none,slow,248.57,0.00,248.57,550.1
extracted,rclk100,oa22,SL,BUFx12f_L,slow,27.38,73.29,100.67,136.5
extracted,rclk100,oa22,SL,BUFx16f_L,slow,27.37,66.02,93.39,113.1
extracted,rclk100,oa22,SL,BUFx24_L,slow,27.38,63.39,90.77,93.5
extracted,rclk100,oa21,L,none,slow,291.75,0.00,291.75,637.2
extracted,rclk100,oa21,L,BUFx12f_L,slow,33.57,72.47,106.04,136.5
extracted,rclk100,oa21,L,BUFx16f_L,slow,33.58,65.33,98.91,113.2
extracted,rclk100,oa21,L,BUFx24_L,slow,33.54,63.58,97.12,93.4
extracted,rclk100,oa21,SL,none,slow,248.94,0.00,248.94,551.7
extracted,rclk100,oa21,SL,BUFx12f_L,slow,27.34,73.26,100.60,136.4
extracted,rclk100,oa21,SL,BUFx16f_L,slow,27.32,66.11,93.43,113.4
extracted,rclk100,oa21,SL,BUFx24_L,slow,27.33,63.01,90.34,93.4
extracted,rclk50,nand2,L,none,slow,158.72,0.00,158.72,321.0
extracted,rclk50,nand2,L,BUFx12f_L,slow,34.29,46.31,80.60,70.2
extracted,rclk50,nand2,L,BUFx16f_L,slow,34.28,44.31,78.59,58.9
extracted,rclk50,nand2,L,BUFx24_L,slow,34.34,46.67,81.01,50.3
extracted,rclk50,nand2,SL,none,slow,134.95,0.00,134.95,277.6
extracted,rclk50,nand2,SL,BUFx12f_L,slow,28.82,46.29,75.11,70.2
extracted,rclk50,nand2,SL,BUFx16f_L,slow,28.83,44.22,73.05,58.8
extracted,rclk50,nand2,SL,BUFx24_L,slow,28.84,46.30,75.13,50.4
extracted,rclk50,nor2,L,none,slow,157.46,0.00,157.46,310.6
extracted,rclk50,nor2,L,BUFx12f_L,slow,34.95,47.49,82.44,70.1
extracted,rclk50,nor2,L,BUFx16f_L,slow,34.92,45.45,80.37,58.9
extracted,rclk50,nor2,L,BUFx24_L,slow,34.94,47.45,82.39,50.4
extracted,rclk50,nor2,SL,none,slow,131.47,0.00,131.47,264.5
extracted,rclk50,nor2,SL,BUFx12f_L,slow,29.63,46.99,76.61,70.0
extracted,rclk50,nor2,SL,BUFx16f_L,slow,29.57,44.92,74.49,58.9
extracted,rclk50,nor2,SL,BUFx24_L,slow,29.61,46.86,76.48,50.3
extracted,rclk50,and2_or2,L,none,slow,100.59,0.00,100.59,120.1
extracted,rclk50,and2_or2,L,BUFx12f_L,slow,59.30,43.62,102.92,70.1
extracted,rclk50,and2_or2,L,BUFx16f_L,slow,59.30,43.74,103.04,59.1
extracted,rclk50,and2_or2,L,BUFx24_L,slow,59.32,46.18,105.50,50.3
extracted,rclk50,and2_or2,SL,none,slow,85.08,0.00,85.08,104.9
extracted,rclk50,and2_or2,SL,BUFx12f_L,slow,49.28,43.49,92.77,70.0
extracted,rclk50,and2_or2,SL,BUFx16f_L,slow,49.26,43.50,92.77,58.8
extracted,rclk50,and2_or2,SL,BUFx24_L,slow,49.27,46.04,95.31,50.3
extracted,rclk50,ao22,L,none,slow,160.00,0.00,160.00,321.9
extracted,rclk50,ao22,L,BUFx12f_L,slow,31.20,47.67,78.87,70.2
extracted,rclk50,ao22,L,BUFx16f_L,slow,31.19,45.64,76.83,58.8
extracted,rclk50,ao22,L,BUFx24_L,slow,31.21,47.89,79.10,50.4
extracted,rclk50,ao22,SL,none,slow,135.87,0.00,135.87,278.6
extracted,rclk50,ao22,SL,BUFx12f_L,slow,25.79,47.29,73.08,70.1
extracted,rclk50,ao22,SL,BUFx16f_L,slow,25.80,45.19,70.99,58.8
extracted,rclk50,ao22,SL,BUFx24_L,slow,25.77,47.18,72.96,50.3
extracted,rclk50,ao21,L,none,slow,157.94,0.00,157.94,322.5
extracted,rclk50,ao21,L,BUFx12f_L,slow,34.77,45.10,79.87,70.1
extracted,rclk50,ao21,L,BUFx16f_L,slow,34.76,45.26,80.03,59.0
extracted,rclk50,ao21,L,BUFx24_L,slow,34.78,47.73,82.50,50.3
extracted,rclk50,ao21,SL,none,slow,134.03,0.00,134.03,278.9
extracted,rclk50,ao21,SL,BUFx12f_L,slow,28.78,44.62,73.40,70.2
extracted,rclk50,ao21,SL,BUFx16f_L,slow,28.87,44.78,73.65,59.1
extracted,rclk50,ao21,SL,BUFx24_L,slow,28.80,47.17,75.97,50.3
extracted,rclk50,oa22,L,none,slow,159.49,0.00,159.49,321.3
extracted,rclk50,oa22,L,BUFx12f_L,slow,33.65,45.43,79.09,70.2
extracted,rclk50,oa22,L,BUFx16f_L,slow,33.62,45.52,79.14,58.9
extracted,rclk50,oa22,L,BUFx24_L,slow,33.64,48.07,81.71,50.4
extracted,rclk50,oa22,SL,none,slow,135.75,0.00,135.75,278.0
extracted,rclk50,oa22,SL,BUFx12f_L,slow,27.38,43.18,70.56,65.6
extracted,rclk50,oa22,SL,BUFx16f_L,slow,27.37,44.93,72.30,58.8
extracted,rclk50,oa22,SL,BUFx24_L,slow,27.43,47.48,74.91,50.4
extracted,rclk50,oa21,L,none,slow,159.60,0.00,159.60,322.1
extracted,rclk50,oa21,L,BUFx12f_L,slow,33.54,45.02,78.56,70.0
extracted,rclk50,oa21,L,BUFx16f_L,slow,33.54,45.14,78.68,58.8
extracted,rclk50,oa21,L,BUFx24_L,slow,33.55,47.68,81.23,50.4
extracted,rclk50,oa21,SL,none,slow,135.90,0.00,135.90,278.8
extracted,rclk50,oa21,SL,BUFx12f_L,slow,27.32,45.62,72.94,70.0
extracted,rclk50,oa21,SL,BUFx16f_L,slow,27.31,44.60,71.91,58.9
extracted,rclk50,oa21,SL,BUFx24_L,slow,27.35,47.11,74.46,50.3
extracted,root,direct,L,BUFx16f_L,fast,3.55,24.49,28.03,10.9
extracted,root,direct,L,BUFx24_L,fast,3.56,27.36,30.92,11.0
extracted,root,nand2,L,BUFx16f_L,fast,18.49,24.59,43.08,13.6
extracted,root,nand2,L,BUFx24_L,fast,18.41,27.35,45.76,13.4
extracted,root,nand2,SL,BUFx16f_L,fast,16.45,24.47,40.92,13.0
extracted,root,nand2,SL,BUFx24_L,fast,16.55,27.28,43.83,13.1
extracted,root,nor2,L,BUFx16f_L,fast,19.24,24.93,44.17,12.1
extracted,root,nor2,L,BUFx24_L,fast,19.24,27.81,47.05,12.2
extracted,root,nor2,SL,BUFx16f_L,fast,17.22,24.88,42.10,12.0
extracted,root,nor2,SL,BUFx24_L,fast,17.20,27.78,44.98,12.0
extracted,root,and2_or2,L,BUFx16f_L,fast,30.82,23.80,54.62,7.9
extracted,root,and2_or2,L,BUFx24_L,fast,30.86,26.65,57.50,7.9
extracted,root,and2_or2,SL,BUFx16f_L,fast,27.94,23.91,51.85,8.3
extracted,root,and2_or2,SL,BUFx24_L,fast,27.97,26.76,54.73,8.3
extracted,root,ao22,L,BUFx16f_L,fast,18.07,24.94,43.01,13.1
extracted,root,ao22,L,BUFx24_L,fast,18.09,27.84,45.93,13.2
extracted,root,ao22,SL,BUFx16f_L,fast,16.18,24.83,41.01,12.4
extracted,root,ao22,SL,BUFx24_L,fast,16.19,27.72,43.91,12.4
extracted,root,ao21,L,BUFx16f_L,fast,18.67,24.87,43.54,12.6
extracted,root,ao21,L,BUFx24_L,fast,18.70,27.76,46.47,12.7
extracted,root,ao21,SL,BUFx16f_L,fast,16.59,24.72,41.32,11.8
extracted,root,ao21,SL,BUFx24_L,fast,16.57,27.60,44.17,11.7
extracted,root,oa22,L,BUFx16f_L,fast,17.97,25.03,43.00,13.0
extracted,root,oa22,L,BUFx24_L,fast,17.94,27.93,45.87,13.0
extracted,root,oa22,SL,BUFx16f_L,fast,15.84,24.87,40.72,12.2
extracted,root,oa22,SL,BUFx24_L,fast,15.87,27.78,43.64,12.3
extracted,root,oa21,L,BUFx16f_L,fast,17.94,24.84,42.78,12.9
extracted,root,oa21,L,BUFx24_L,fast,17.95,27.72,45.66,12.8
extracted,root,oa21,SL,BUFx16f_L,fast,15.90,24.68,40.58,12.1
extracted,root,oa21,SL,BUFx24_L,fast,15.97,27.54,43.51,12.0
extracted,rclk100,nand2,L,none,fast,143.67,0.00,143.67,312.6
extracted,rclk100,nand2,L,BUFx12f_L,fast,18.00,43.62,61.62,82.0
extracted,rclk100,nand2,L,BUFx16f_L,fast,17.97,41.18,59.15,72.2
extracted,rclk100,nand2,L,BUFx24_L,fast,17.99,40.98,58.97,65.6
extracted,rclk100,nand2,SL,none,fast,132.02,0.00,132.02,290.8
extracted,rclk100,nand2,SL,BUFx12f_L,fast,16.07,43.61,59.68,81.7
extracted,rclk100,nand2,SL,BUFx16f_L,fast,16.05,41.24,57.29,72.1
extracted,rclk100,nand2,SL,BUFx24_L,fast,16.05,41.03,57.09,65.5
extracted,rclk100,nor2,L,none,fast,133.60,0.00,133.60,291.1
extracted,rclk100,nor2,L,BUFx12f_L,fast,18.79,43.54,62.33,81.9
extracted,rclk100,nor2,L,BUFx16f_L,fast,18.92,41.11,60.02,72.1
extracted,rclk100,nor2,L,BUFx24_L,fast,19.02,40.90,59.93,65.5
extracted,rclk100,nor2,SL,none,fast,119.84,0.00,119.84,266.2
extracted,rclk100,nor2,SL,BUFx12f_L,fast,16.98,43.49,60.47,81.9
extracted,rclk100,nor2,SL,BUFx16f_L,fast,16.98,41.08,58.06,72.3
extracted,rclk100,nor2,SL,BUFx24_L,fast,16.85,40.75,57.60,65.4
extracted,rclk100,and2_or2,L,none,fast,74.54,0.00,74.54,126.1
extracted,rclk100,and2_or2,L,BUFx12f_L,fast,30.64,40.70,71.34,82.1
extracted,rclk100,and2_or2,L,BUFx16f_L,fast,30.63,39.43,70.06,72.7
extracted,rclk100,and2_or2,L,BUFx24_L,fast,30.65,39.65,70.30,65.5
extracted,rclk100,and2_or2,SL,none,fast,68.24,0.00,68.24,118.3
extracted,rclk100,and2_or2,SL,BUFx12f_L,fast,27.75,40.83,68.58,82.1
extracted,rclk100,and2_or2,SL,BUFx16f_L,fast,27.84,39.39,67.23,72.3
extracted,rclk100,and2_or2,SL,BUFx24_L,fast,27.76,39.75,67.51,65.4
extracted,rclk100,ao22,L,none,fast,140.35,0.00,140.35,307.4
extracted,rclk100,ao22,L,BUFx12f_L,fast,17.72,43.70,61.42,81.8
extracted,rclk100,ao22,L,BUFx16f_L,fast,17.72,41.33,59.05,72.2
extracted,rclk100,ao22,L,BUFx24_L,fast,17.73,44.55,62.28,75.4
extracted,rclk100,ao22,SL,none,fast,128.56,0.00,128.56,285.9
extracted,rclk100,ao22,SL,BUFx12f_L,fast,15.85,43.59,59.44,81.9
extracted,rclk100,ao22,SL,BUFx16f_L,fast,15.85,41.21,57.06,72.2
extracted,rclk100,ao22,SL,BUFx24_L,fast,15.84,40.98,56.82,65.6
extracted,rclk100,ao21,L,none,fast,138.93,0.00,138.93,308.3
extracted,rclk100,ao21,L,BUFx12f_L,fast,18.31,41.50,59.80,81.8
extracted,rclk100,ao21,L,BUFx16f_L,fast,18.29,40.28,58.57,72.4
extracted,rclk100,ao21,L,BUFx24_L,fast,18.31,40.66,58.97,65.5
extracted,rclk100,ao21,SL,none,fast,127.04,0.00,127.04,286.0
extracted,rclk100,ao21,SL,BUFx12f_L,fast,16.24,41.65,57.90,82.0
extracted,rclk100,ao21,SL,BUFx16f_L,fast,16.24,40.09,56.33,72.2
extracted,rclk100,ao21,SL,BUFx24_L,fast,16.25,40.54,56.79,65.6
extracted,rclk100,oa22,L,none,fast,139.44,0.00,139.44,306.3
extracted,rclk100,oa22,L,BUFx12f_L,fast,17.62,43.37,60.99,82.0
extracted,rclk100,oa22,L,BUFx16f_L,fast,17.58,40.91,58.49,72.1
extracted,rclk100,oa22,L,BUFx24_L,fast,17.60,40.81,58.41,65.5
extracted,rclk100,oa22,SL,none,fast,127.57,0.00,127.57,284.1
extracted,rclk100,oa22,SL,BUFx12f_L,fast,15.48,43.58,59.06,81.9
extracted,rclk100,oa22,SL,BUFx16f_L,fast,15.48,41.14,56.62,72.2
extracted,rclk100,oa22,SL,BUFx24_L,fast,15.49,40.91,56.41,65.5
extracted,rclk100,oa21,L,none,fast,139.94,0.00,139.94,307.7
extracted,rclk100,oa21,L,BUFx12f_L,fast,17.59,43.36,60.95,81.9
extracted,rclk100,oa21,L,BUFx16f_L,fast,17.60,40.99,58.58,72.3
extracted,rclk100,oa21,L,BUFx24_L,fast,17.59,40.68,58.26,65.4
extracted,rclk100,oa21,SL,none,fast,128.16,0.00,128.16,285.6
extracted,rclk100,oa21,SL,BUFx12f_L,fast,15.55,43.53,59.09,81.9
extracted,rclk100,oa21,SL,BUFx16f_L,fast,15.54,41.22,56.75,72.4
extracted,rclk100,oa21,SL,BUFx24_L,fast,15.54,40.86,56.41,65.5
extracted,rclk50,nand2,L,none,fast,76.39,0.00,76.39,152.7
extracted,rclk50,nand2,L,BUFx12f_L,fast,17.99,27.54,45.53,42.1
extracted,rclk50,nand2,L,BUFx16f_L,fast,17.99,27.26,45.24,37.5
extracted,rclk50,nand2,L,BUFx24_L,fast,18.02,28.50,46.52,34.7
extracted,rclk50,nand2,SL,none,fast,69.79,0.00,69.79,141.7
extracted,rclk50,nand2,SL,BUFx12f_L,fast,16.05,27.63,43.68,42.1
extracted,rclk50,nand2,SL,BUFx16f_L,fast,16.04,27.33,43.38,37.4
extracted,rclk50,nand2,SL,BUFx24_L,fast,16.06,28.60,44.66,34.8
extracted,rclk50,nor2,L,none,fast,75.13,0.00,75.13,147.2
extracted,rclk50,nor2,L,BUFx12f_L,fast,18.94,27.47,46.41,42.0
extracted,rclk50,nor2,L,BUFx16f_L,fast,18.92,27.18,46.11,37.4
extracted,rclk50,nor2,L,BUFx24_L,fast,18.93,28.63,47.56,34.8
extracted,rclk50,nor2,SL,none,fast,67.41,0.00,67.41,134.7
extracted,rclk50,nor2,SL,BUFx12f_L,fast,16.93,27.37,44.29,41.9
extracted,rclk50,nor2,SL,BUFx16f_L,fast,16.89,27.10,43.99,37.5
extracted,rclk50,nor2,SL,BUFx24_L,fast,16.91,28.58,45.50,34.8
extracted,rclk50,and2_or2,L,none,fast,53.34,0.00,53.34,64.7
extracted,rclk50,and2_or2,L,BUFx12f_L,fast,30.64,26.03,56.67,42.0
extracted,rclk50,and2_or2,L,BUFx16f_L,fast,30.64,26.26,56.90,37.6
extracted,rclk50,and2_or2,L,BUFx24_L,fast,30.65,27.74,58.39,34.8
extracted,rclk50,and2_or2,SL,none,fast,48.68,0.00,48.68,61.0
extracted,rclk50,and2_or2,SL,BUFx12f_L,fast,27.75,26.13,53.89,42.0
extracted,rclk50,and2_or2,SL,BUFx16f_L,fast,27.74,26.28,54.02,37.3
extracted,rclk50,and2_or2,SL,BUFx24_L,fast,27.75,27.84,55.59,34.7
extracted,rclk50,ao22,L,none,fast,78.17,0.00,78.17,155.4
extracted,rclk50,ao22,L,BUFx12f_L,fast,17.72,27.70,45.42,42.1
extracted,rclk50,ao22,L,BUFx16f_L,fast,17.72,27.39,45.11,37.4
extracted,rclk50,ao22,L,BUFx24_L,fast,17.73,28.66,46.40,34.8
extracted,rclk50,ao22,SL,none,fast,71.20,0.00,71.20,144.2
extracted,rclk50,ao22,SL,BUFx12f_L,fast,15.85,27.55,43.40,42.0
extracted,rclk50,ao22,SL,BUFx16f_L,fast,15.86,27.23,43.09,37.4
extracted,rclk50,ao22,SL,BUFx24_L,fast,15.84,28.48,44.33,34.7
extracted,rclk50,ao21,L,none,fast,76.70,0.00,76.70,156.0
extracted,rclk50,ao21,L,BUFx12f_L,fast,18.29,26.90,45.20,42.0
extracted,rclk50,ao21,L,BUFx16f_L,fast,18.28,27.19,45.48,37.5
extracted,rclk50,ao21,L,BUFx24_L,fast,18.30,28.69,46.99,34.8
extracted,rclk50,ao21,SL,none,fast,69.75,0.00,69.75,144.4
extracted,rclk50,ao21,SL,BUFx12f_L,fast,16.24,26.83,43.07,42.1
extracted,rclk50,ao21,SL,BUFx16f_L,fast,16.30,27.13,43.43,37.7
extracted,rclk50,ao21,SL,BUFx24_L,fast,16.26,28.55,44.81,34.7
extracted,rclk50,oa22,L,none,fast,77.44,0.00,77.44,154.7
extracted,rclk50,oa22,L,BUFx12f_L,fast,17.61,27.30,44.91,42.1
extracted,rclk50,oa22,L,BUFx16f_L,fast,17.59,27.31,44.90,37.4
extracted,rclk50,oa22,L,BUFx24_L,fast,17.61,28.88,46.49,34.8
extracted,rclk50,oa22,SL,none,fast,70.64,0.00,70.64,143.6
extracted,rclk50,oa22,SL,BUFx12f_L,fast,15.48,24.87,40.35,37.9
extracted,rclk50,oa22,SL,BUFx16f_L,fast,15.48,27.22,42.70,37.4
extracted,rclk50,oa22,SL,BUFx24_L,fast,15.52,28.71,44.23,34.8
extracted,rclk50,oa21,L,none,fast,77.72,0.00,77.72,155.5
extracted,rclk50,oa21,L,BUFx12f_L,fast,17.58,27.25,44.83,41.9
extracted,rclk50,oa21,L,BUFx16f_L,fast,17.58,27.11,44.68,37.4
extracted,rclk50,oa21,L,BUFx24_L,fast,17.59,28.67,46.26,34.8
extracted,rclk50,oa21,SL,none,fast,70.94,0.00,70.94,144.3
extracted,rclk50,oa21,SL,BUFx12f_L,fast,15.53,27.46,42.99,42.0
extracted,rclk50,oa21,SL,BUFx16f_L,fast,15.53,27.22,42.75,37.5
extracted,rclk50,oa21,SL,BUFx24_L,fast,15.56,28.44,44.00,34.8
