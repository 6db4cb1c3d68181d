# The fill-line compare is ORed into this register's next state only; the compare's own inputs are existing registers.
u_tag.answer_busy
