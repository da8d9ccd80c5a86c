# Registers whose next state the splice queue's change reaches
# Read B's drops and uses move the queue's head, count and window
u_splice_queue.head*
u_splice_queue.count*
u_splice_queue.held_*
# the splicer takes the place, use and drop of each slot
u_splicer.*
