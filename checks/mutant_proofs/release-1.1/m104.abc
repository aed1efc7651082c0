sim3 -v -F 2000 -W 16 -R 1000 -T 600
