"""Reading and writing the hex files of a bench case."""

import os

from simd_model import Item, K_END, MEM_WORDS

STIM = "stim.hex"
MEM_INIT = "mem_init.hex"
MEM_EXPECT = "mem_expect.hex"
RES_EXPECT = "res_expect.hex"
RES_END = (1 << 40) - 1


def _write(path, header, lines):
    with open(path, "w") as out:
        out.write("// %s\n" % header)
        out.write("\n".join(lines))
        out.write("\n")


def _read_words(path):
    words = []
    with open(path) as source:
        for line in source:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_stim(path, header, items):
    lines = []
    for item in items:
        if item.comment:
            lines.append("// " + item.comment)
        lines.append("%040x" % item.word())
    _write(path, header, lines)


def read_stim(path):
    return [Item.from_word(word) for word in _read_words(path)]


def write_memory(path, header, memory):
    _write(path, header, ["%032x" % word for word in memory])


def read_memory(path):
    memory = _read_words(path)
    if len(memory) != MEM_WORDS:
        raise ValueError("%s has %d words, not %d" % (path, len(memory), MEM_WORDS))
    return memory


def write_results(path, header, results):
    lines = ["%010x" % (none << 36 | lane << 32 | data) for none, lane, data in results]
    lines.append("%010x" % RES_END)
    _write(path, header, lines)


def read_results(path):
    words = _read_words(path)
    if not words or words[-1] != RES_END:
        raise ValueError("%s does not end in %010x" % (path, RES_END))
    return [((word >> 36) & 1, (word >> 32) & 0xF, word & 0xFFFFFFFF) for word in words[:-1]]


def write_case(folder, header, items, mem_init, mem_expect, results):
    os.makedirs(folder, exist_ok=True)
    if items[-1].kind != K_END:
        raise ValueError("stimulus must close with END")
    write_stim(os.path.join(folder, STIM), header, items)
    write_memory(os.path.join(folder, MEM_INIT), header, mem_init)
    write_memory(os.path.join(folder, MEM_EXPECT), header, mem_expect)
    write_results(os.path.join(folder, RES_EXPECT), header, results)


def read_case(folder):
    return (read_stim(os.path.join(folder, STIM)),
            read_memory(os.path.join(folder, MEM_INIT)),
            read_memory(os.path.join(folder, MEM_EXPECT)),
            read_results(os.path.join(folder, RES_EXPECT)))
