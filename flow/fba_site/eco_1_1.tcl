# the queue's hold threshold moves from 4 to 7 entries, which changes only this register's next state
set eco_registers {u_site_queue.hold}
