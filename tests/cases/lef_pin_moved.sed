# Move the first pin of the partition LEF by one placement track
/PIN cfg_ack/,/END cfg_ack/s/RECT  30.768 75.516 30.792 75.6/RECT  30.816 75.516 30.840 75.6/
