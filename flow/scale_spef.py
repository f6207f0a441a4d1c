import sys


def scale(source, target, factor):
    section = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*"):
                keyword = line.split(maxsplit=1)[0]
                section = {"*CAP": "values", "*RES": "values"}.get(keyword)
                if keyword == "*D_NET":
                    _, net, total = line.split()
                    line = f"*D_NET {net} {float(total) * factor:.6g}\n"
            elif section and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


if __name__ == "__main__":
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
