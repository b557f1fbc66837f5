ring	ERROR at .*: block busy75_previous: [0-9]* map bytes differ from the model
ring	ERROR at .*: busy75 at 7.500 ns: overrun reads 0
ring	ERROR at .*: block busy85_previous: [0-9]* map bytes differ from the model
ring	ERROR at .*: busy85 at 8.503 ns: overrun reads 0
ring	ERROR at .*: after a core soft reset during a discard: overrun reads 0
ring	ERROR at .*: busy124 at 12.400 ns: overrun reads 0
ring	ERROR at .*: block busy_tail: [0-9]* map bytes differ from the model
static_map	ERROR at .*: after repeat 1 of survivors3: overrun reads 0
