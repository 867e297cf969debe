# Unit without a colour

# Rename the unit of the first record FIFO cell
0,/\trecord_fifo\t/s/\trecord_fifo\t/\trecord_queue\t/
